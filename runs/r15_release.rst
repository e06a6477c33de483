Run r15: release 2.1 from a clean clone
=======================================

Commit 4a60063 was cloned into an empty folder with the locked files beside
it, and ``make signoff`` ran there at eight threads (the default of
``tools/tools.mk``) with an empty ``HOME``. Its final DEF and netlist are the
files that the working tree built from the same flow in run r14c
(``abdac065...`` and ``ab757f26...``). The sign-off command then ran on
``replay_compressor`` (``-j 8``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS replay_compressor: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every own check passed on the final layout, and ``make signoff`` ended with
exit 0 after 4,491 s::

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
    own test-spares-untied           PASS
    own test-spares-driving          PASS
    own test-spares-missing          PASS
    own test-spares-used             PASS
    own final-equiv                  PASS

The release bars (``signoff run --release``, ``-j 8``, in a folder of their
own) started in the same clone once the sign-off had passed, beside the own
checks and then ``make handoff`` on the same layout, and took 45 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS replay_compressor: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

The record it compared is the committed ``runs/signoff.csv``, and the
clone's copy came out unchanged. Every report of the hand-off passed
(record "Run r15: hand-off reports"), in 20 minutes. Release 2.1 is commit
4a60063, with nothing pending. CI (``make ci``) on another clean clone of the
same commit, beside the sign-off, passed in 715 s.

Figures
-------

======================================= ============== ==============
figure                                  r13 (2.0)      r15 (2.1)
======================================= ============== ==============
power at the workload (TT)              59.4 mW        59.3 mW
clock network                           7.41 mW        7.38 mW
registers                               18.08 mW       18.07 mW
spare cells (leakage)                   \-             0.118 uW
placed cells                            102,863        103,665
cells other than spares                 102,863        102,630
spare cells                             \-             1,035
hold buffers                            2,605          2,343
repair buffers                          8,008          9,671
clock tree cells                        748            727
setup, every corner                     +51.8 ps       +59.7 ps
hold, every corner and mode             +13.2 ps       +11.8 ps
static IR drop                          1.00%          0.87%
idle-to-load standard-cell power        4.75%          4.60%
SLVT share                              2.2%           2.0%
core clock pins (SS)                    260.5-340.5    271.3-325.8
skew, all core clock pins (SS / FF)     80.0 / 55.5 ps 54.5 / 39.0 ps
memory-input hold (FF / SS)             15.1 / 88.7 ps 17.1 / 90.6 ps
coverage, lines and branches            98.3%, 97.1%   98.3%, 97.1%
mutants, all and control                27/30, 18/20   27/30, 18/20
======================================= ============== ==============

The power and cell rows are ``scripts/power_breakdown.py`` on the sign-off's
instance report and the final DEF, and the memory-input hold is
``scripts/macro_hold.tcl`` at each corner, both run on r14c's sign-off in
the working tree, whose layout and figures are r15's. The repair buffers
grew by 1,663 and the hold buffers fell by 262, within the 103,000 cells
other than spares. The five surviving mutants are r13's.

Not run in the clone: the run record's trials of r14, which ran in the
working tree, and the power breakdown and memory-input hold, which read
r14c's identical layout.
