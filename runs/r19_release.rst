Run r19: release 3.0 from a clean clone
=======================================

Commit 6bdb1a9 was cloned into an empty folder with the locked files beside
it, and ``make signoff`` ran there at eight threads (the default of
``tools/tools.mk``) with an empty ``HOME``. It built the layout against the
950 MHz constraints, ran the sign-off command on ``replay_compressor_950``
and on ``replay_compressor`` (``-j 8 --record`` each) and then the own checks.
The final DEF and netlist (``86745298...`` and ``8aef50d0...``) are the files
of run r18's trial c in the working tree. An earlier clone at cab6ebb was
stopped during its 950 MHz sign-off, once the 950 MHz workload was found to
read a pixel rate of 1,896.3 Mpixel/s, under the goal; commit 6bdb1a9 gives
the workload a 1,912-pixel window instead (verification plan, Cases at
950 MHz).

950 MHz
-------

::

    PASS  slack        39 of 39 items passed, 1050 s
    PASS  power        6 of 6 items passed, 1853 s
    PASS  ir           2 of 2 items passed, 2268 s
    PASS  gatesim      24 of 24 items passed, 2366 s
    PASS  drc          3 of 3 items passed, 2768 s
    PASS  mutants      2 of 2 items passed, 2938 s
    PASS  rtl          7 of 7 items passed, 3947 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS replay_compressor_950: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Worst slack by mode and corner (``timing/*/sta.tsv``):

====== ====== ============================================ ==========================================
mode   corner setup                                        hold
====== ====== ============================================ ==========================================
func   SS     +30.5 ps, ``u_select.frame_cost[31]``        +36.1 ps
func   TT     +249.8 ps                                    +25.5 ps
func   FF     +299.4 ps                                    +16.3 ps, ``u_encoder_1.r_recon[70]/SI``
shift  SS     +4,212.4 ps                                  +36.1 ps
shift  TT     +4,373.1 ps                                  +25.5 ps
shift  FF     +4,456.3 ps                                  +16.3 ps
====== ====== ============================================ ==========================================

Power at the workload is 65.51 mW (27.98 mW internal, 9.32 mW switching,
1.35 mW leakage, 33.01 mW of macros with their stated power), the drop 1.06%
on ``VDD`` and 1.12% on ``VSS``, the bench's pixel rate 1,900.2 Mpixel/s and
its wake 4 cycles. The twelve bench runs took 58 s together under the load
of the clone's own layout, which the sign-off notes as over 40 s.

850 MHz
-------

The same layout against the 850 MHz constraints and the locked cases::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 2369 s
    PASS  mutants      2 of 2 items passed, 2537 s
    PASS  rtl          7 of 7 items passed, 2875 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS replay_compressor: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Setup is +150.2 ps at SS (``u_select.frame_cost[31]``), +307.8 ps at TT and
+357.4 ps at FF, and hold the same as at 950 MHz (+16.3 ps at FF). Power at
the workload is 59.78 mW (25.80 mW internal, 8.63 mW switching, 1.35 mW
leakage, 30.13 mW of macros), the drop 0.96% on ``VDD`` and 1.03% on
``VSS``. Against release 2.2 (59.31 mW) the new layout draws 0.47 mW more at
850 MHz, in its 2,825 more placed cells, most of them the ECO stage's hold
cells.

Own checks
----------

Every own check passed on the final layout: wake, scan, four-state reset,
trunk at SS and FF, the floorplan and layout figures, slew, check-pins and its
failing input, the six spare tests, the final netlist's equivalence with the
RTL, and the idle-to-load power at both grades::

    own figure-trunk                 PASS
    own design-figures               PASS
    own test-spares-fanout           PASS
    own final-equiv                  PASS
    own figure-power-950             PASS
    own figure-power-850             PASS

``make signoff`` exited 0 after 9,572 s, layout included. The idle-to-load
cell power is 4.67% at 850 MHz and 4.36% at 950 MHz (limit 15%). The layout
figures read 106,490 placed cells (105,365 other than spares,
1,125 spares), 2.8% SLVT of all cells with taps and 99.48% of core flops
behind the root gate. The trunk report reads the root gate at 8.0 ps, the
region gates at 112.3 to 122.9 ps and the core clock pins at 260.6 to
310.8 ps at SS (50.2 ps of skew; 37.2 ps at FF).

Release bars and hand-off
-------------------------

The release bars ran on the same build, one configuration after the other,
each in its own folder (``signoff run CONFIG --release -j 8``), 3,089 s at 950 MHz::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS replay_compressor_950: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS replay_compressor: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

The 850 MHz bars took 2,661 s, also with lock, goals and record (17 of 17)
passing.

``make handoff-grade GRADE=950`` ran beside the 850 MHz sign-off (1,156 s)
and ``GRADE=850`` beside the first release bars (1,357 s). Every report
passed at both grades (views, trunk, power, scan, layout figures and the
sign-off summary, and the wake report at 850 MHz); the excerpts are in the
records "Run r19: hand-off reports at 950 MHz" and "at 850 MHz". The
stand-alone SDCs carry the same clock arrivals at both grades (``clk_core``
-max 300.77, -min 154.54 ps), since the layout and its extraction are one.

Not run
-------

The own wake measurement ran at 850 MHz only (the locked wake testbench fixes
its period); at 950 MHz the sign-off's bench figure stands, 4 cycles. The
earlier releases were not rebuilt at their commits for this run, so the
statement that only their lock check fails against release 3.0's locked files
was reasoned, not seen. CI ran on a clean clone of 436b867, before the
950 MHz workload's window change of 6bdb1a9, and passed in 924 s.
