Run r13: release 2.0 from a clean clone
=======================================

Commit 818efea was cloned into an empty folder with the locked files beside
it, and ``make signoff`` ran there at eight threads (the default of
``tools/tools.mk``) with an empty ``HOME``. The layout took about 8
minutes. Its final DEF and netlist are the files that the working tree built
from the same sources (``4379ca7d...`` and ``7b9d01e2...``). The sign-off
command then ran on ``replay_compressor`` (``-j 8``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS replay_compressor: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every own check passed on the final layout, and ``make signoff`` ended with
exit 0 after 3,849 s::

    own figure-wake                  PASS
    own figure-scan                  PASS
    own figure-xcheck                PASS
    own figure-trunk                 PASS
    own figure-power                 PASS
    own test-figure-wake             PASS
    own test-figure-wake-root-enable PASS
    own test-figure-scan             PASS
    own test-figure-xcheck           PASS
    own test-figure-trunk            PASS
    own floorplan                    PASS
    own design-figures               PASS
    own slew                         PASS
    own check-pins                   PASS
    own test-check-pins              PASS
    own final-equiv                  PASS

The release bars (``signoff run --release``, ``-j 8``) then ran in the same
clone, beside ``make handoff`` on the same layout, and took 47 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS replay_compressor: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

The record it compared is the committed ``runs/signoff.csv``, and the
clone's copy came out unchanged. Every report of the hand-off passed
(record "Run r13: hand-off reports"). Release 2.0 is commit 818efea, with
nothing pending.

A first clean-clone run, of commit a0791c5, gave the same layout and the
same sign-off (SIGNOFF PASS, 28 passed, the same figures), but its own check
``test-check-pins`` failed: the test moved the first pin written
``PLACED``, and the final DEF writes its pins ``FIXED``, so the copy was not
changed and passed. The test now moves the first signal pin either way and
fails when the copy is unchanged (commit f990180); commit 818efea also
carries that run's figures in ``runs/signoff.csv`` and its layout picture.

Figures
-------

======================================= ============== ==============
figure                                  r9 (1.1)       r13 (2.0)
======================================= ============== ==============
power at the workload (TT)              84.8 mW        59.4 mW
clock network                           8.41 mW        7.41 mW
registers                               18.12 mW       18.08 mW
logic, hold and repair buffers          3.76 mW        3.75 mW
memories, Liberty                       30.49 mW       6.14 mW
memories, stated                        24.0 mW        24.0 mW
placed cells                            108,306        102,863
hold buffers                            7,862          2,605
repair buffers                          8,833          8,008
clock tree cells                        1,041          748
setup, every corner                     +44.7 ps       +51.8 ps
hold, every corner and mode             +12.3 ps       +13.2 ps
static IR drop                          1.69%          1.00%
idle-to-load standard-cell power        4.55%          4.75%
SLVT share                              2.2%           2.2%
leaves, all core (SS)                   309.4-335.6    260.5-340.5
skew, all core leaves (SS)              26.1 ps        80.0 ps
coverage, lines and branches            98.3%, 97.1%   98.3%, 97.1%
mutants, all and control                27/30, 18/20   27/30, 18/20
======================================= ============== ==============

The power rows are ``scripts/power_breakdown.py`` on the sign-off's
instance report. Each memory clock pin now sees one edge for every cycle
in which its memory is enabled (0.9996 enabled cycles an edge), so the
memories' Liberty power is the 6.14 mW that run r11 estimated for gating. The hold buffers leading to memory
inputs fell from 6,193 to 951, of which 559 sit at the line buffers and 251
at the CRC memory. ``scripts/macro_hold.tcl`` reads the worst memory-input
hold as 15.1 ps at FF (line buffers, ``wd_in[64]`` and ``wd_in[59]``) and 88.7
ps at SS (queue memory), over the 16 ps that the slow corner asks for, and
setup into the memories as +279.7 ps at SS.

The skew of all core leaves stands exactly at the 80 ps limit, and the
trunk report passes it. The memory clock pins count as leaves since release
2.0, and encoder 1's lead at SS put them at 260.5 ps against the input
region's latest leaf at 340.5 ps. The clock tree stage was meant to pad a
branch until its earliest pin is within the budget less 10 ps of the latest
leaf, but it read the latest leaf as 311.1 ps where the stage's own report
gives 338.6 ps, so that floor (241.1 ps) never bound, and only the fast
corner's lead set the branches. This is listed in the design review (row
P6) and is open in release 2.0.

Not run in the clone: the run record's tables of r12 (trials), which ran in
the working tree.
