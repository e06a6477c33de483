Run r17: release 2.2 from clean clones
======================================

Release 2.2 was built and signed off from clean clones into empty build
folders, each with an empty ``HOME`` and the locked files beside it, at the
eight threads that ``tools/tools.mk`` pins.

Release 2.1
-----------

Commit d094d2f, the first with the constraint of review row E1, was cloned
and ``make layout``, ``make signoff-run own-checks`` and the release bars ran
there. The layout came out as run r15's (``abdac065...`` and
``ab757f26...``), so the constraint changed nothing in release 2.1. The
sign-off passed with every own check, in 4,526 s with the layout, and the
release bars in 2,756 s::

    SIGNOFF PASS replay_compressor: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS replay_compressor: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

Between d094d2f and release 2.2's commit, nothing that release 2.1's
sign-off reads changed: ``rtl/``, ``tb/``, ``tests/cases``, ``design.json``,
the constraints and ``signoff/replay_compressor*.toml`` other than the new
ECO files are the same. Two own checks of release 2.1 changed after it, the
used-spare table of the layout figures and the new ``test-spares-listed``.
Both were run on release 2.1's layout in the working tree and passed; the
whole own-check list of release 2.1 was not run again at release 2.2's
commit.

Release 2.2
-----------

Commit 4f015f8 was cloned and ``make signoff-eco2`` ran there: it rebuilt
release 2.1's layout and held it to r15's digests, applied the patches,
synthesized the patched copy, made the ECO and signed off
``replay_compressor_eco2`` (4,051 s)::

    build/replay_compressor/6_final.def: OK
    build/replay_compressor/6_final.v: OK
    spliced 35 nets (16 new) into 107329

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS replay_compressor_eco2: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    own eco2 figure-wake             PASS
    own eco2 figure-scan             PASS
    own eco2 figure-xcheck           PASS
    own eco2 figure-trunk            PASS
    own eco2 figure-power            PASS
    own eco2 design-figures          PASS
    own eco2 check-pins              PASS
    own eco2 eco2-equiv              PASS
    own eco2 mutants-eco2-port       PASS

The clone's ECO DEF and netlist are byte for byte the working tree's of run
r16 (``19cb50f7...`` and ``b8a6e3ea...``). The release bars then ran on the same build, in
a folder of their own, in 2,829 s::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS replay_compressor_eco2: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The record it compared is the clone's ``runs/signoff.csv`` with the rows
that the sign-off had written. ``make handoff-eco2`` ran beside the release
bars and passed every report in 1,291 s (record "Run r17: hand-off
reports"). Nothing is pending.

Figures
-------

====================================== =============== ===============
figure                                 r15 (2.1)       r17 (2.2)
====================================== =============== ===============
cells added, removed, resized, moved   \-              0, 0, 0, 0
nets rerouted                          \-              35
placed cells                           103,665         103,665
power at the workload (TT)             59.3096 mW      59.3103 mW
setup, every corner                    +59.7 ps        +59.7 ps
hold, every corner and mode            +11.8 ps        +11.8 ps
IR drop, VDD / VSS                     0.87% / 0.86%   0.87% / 0.86%
coverage, lines / branches             98.3% / 97.1%   98.3% / 97.2%
mutants, all / control                 27/30, 18/20    27/30, 18/20
mutants in the register port alone     \-              28/30, 19/20
trunk: root, region gates at SS        8.2, 113.6 to   8.2, 113.6 to
                                       127.0 ps        127.0 ps
insertion and skew, SS / FF            325.8, 54.5 /   325.8, 54.5 /
                                       202.5, 39.0 ps  202.5, 39.0 ps
clk_cfg leaves                         338             340
idle-to-load cell power                4.60%           4.60%
scan chains                            16 of 16        16 of 16
wake, pixel rate                       4, 1,900.2      4, 1,900.2
====================================== =============== ===============

Power rose by 0.7 uW, from the new logic and the patched testbench's
register reads in the workload. The whole-design mutant draw of release 2.2
caught what release 2.1's did; the register port's own draw left two of
the survivors that the verification plan lists (``u_pix_link.pending``
inverted and ``WAKE_CYCLES`` bit 4) and one of the control draw
(``core_changed`` with its ``WINDOW_WIDTH`` term stuck at 1).

CI (``.ci/run``) on a clean clone of 4f015f8, beside this run's sign-off,
passed in 748 s.
