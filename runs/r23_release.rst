Run r23: release 3.3, both layouts at both grades
=================================================

Release 3.3 mends release 3.2's configuration links. A register-side reset
used to drop a raised request and, where the far side reported that it held
no configuration, to load the reset values about 10 ``clk_cfg`` cycles
later. A pixel side that had just been reset and had sampled the request
copied the word up to three ``clk_pix`` cycles after the request rose, so
below about 60 MHz it could copy a word that was changing. The first mend
(commit 9b38107) only stopped the reset from clearing the call to offer the
word again. The new regression case ``cfg_reset_after_pix_reset`` still
failed on it: the word was offered again after the reset, the acknowledge of
the first copy dropped the second request, and the reset values were loaded
at 103 ns while the second request was still in the pixel side's
synchronizer, which copied at 120 ns. The mend that stands (commit 94efc80)
keeps a raised request up through a register-side reset until the
acknowledge, so the handshake has no gap that the far side could read as the
end of a transfer, and a far side in reset holds its acknowledge high.

The layout of that RTL stopped in the clock tree step on the landscape: its
``encoder_0`` leaves came 5 ps earlier than before, and the unpadded memory
branch arrived 145.0 ps at the fast corner against a stop at its target plus
10 ps (134.6 + 10). Pads only delay a branch, so the step now warns for an
unpadded branch and stops only for one that was padded too far (commit
fccc86e).

What ran
--------

Two clean clones of commit 73a4331, each with an empty build folder, an
empty ``HOME`` and the locked files beside it, at eight threads, side by
side: ``make layout OUTLINE=landscape`` or ``OUTLINE=portrait`` (built at
fccc86e; at 73a4331 make found every stage up to date and ran no tool),
then ``signoff run`` of each level with ``--record``, ``make own-checks``,
``make hold-cells`` and ``make handoff-grade`` at each grade.

========== ======================== ========================
layout     final DEF                final netlist
========== ======================== ========================
landscape  ``e75a5e246ffe44ef...``  ``1b7674c634c53f22...``
portrait   ``1ccb13cfb6cacd85...``  ``f62f694c17ffcfba...``
========== ======================== ========================

Three first attempts did not count. ``--release`` together with
``--record`` is refused at once, on every level::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the runs were made with ``--record`` alone. The script that had been
started with ``--release`` went on to ``make own-checks`` and ``make
hold-cells`` in both clones, beside the two 950 MHz sign-offs. With that
load the portrait's 950 MHz run was stopped by the out-of-memory killer six
minutes in, and the landscape's 950 MHz run failed gatesim and was then
stopped before its verdict::

    FAIL  gatesim      21 of 24 items passed, 3622 s
            fail final/test=backpressure+reset_redo+reset_between_pieces: fails from seed2: no verdict after 20 minutes

That run, repeated by hand on the same netlist with the command that the
sign-off logged, passed in 227 s (``BENCH PASS``). Both 950 MHz runs were
made again whole once the stray checks had ended, and the own checks and
hold cells were made again after them.

Results
-------

=================================== ==================================================
level                               sign-off (``--record``)
=================================== ==================================================
``replay_compressor_950``           PASS, 28 passed (second run)
``replay_compressor``               PASS, 28 passed
``replay_compressor_portrait_950``  PASS, 28 passed
``replay_compressor_portrait``      PASS, 28 passed
=================================== ==================================================

The checks not applicable are frozen, antenna, rebuilt, levels, faults and
record (each run wrote its 15 figures to ``runs/signoff.csv``). The
portrait's 950 MHz run, from its log::

    PASS  crossings    21 of 21 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 635 s
    PASS  slack        39 of 39 items passed, 1192 s
    PASS  power        6 of 6 items passed, 1526 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  ir           2 of 2 items passed, 2099 s
    PASS  clocks       28 of 28 items passed, 2206 s
    PASS  drc          3 of 3 items passed, 2550 s
    PASS  routing      6 of 6 items passed, 2745 s
    PASS  mutants      2 of 2 items passed, 2857 s
    PASS  rtl          7 of 7 items passed, 3282 s
    SIGNOFF PASS replay_compressor_portrait_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks: 23 of 23 on the landscape, 25 of 25 on the portrait (with its
two pin-order checks). Hand-off (``make handoff-grade`` at each grade of each
layout): every report passed, views, trunk, power, wake (850 MHz), scan,
design figures and sign-off (records "Run r23: hand-off reports"). The
850 MHz hand-offs took their parasitics from the 850 MHz sign-off runs
(``HANDOFF_SPEF_DIR``), since the 950 MHz runs were being made again. The
layout is the same at both grades, and the two runs' SPEF files differ only
in their date line.

Figures
-------

=================================== ============== ==============
figure (sign-off, SS unless noted)  landscape      portrait
=================================== ============== ==============
setup, 850 MHz                      +165.8 ps      +162.4 ps
setup, 950 MHz                      +46.1 ps       +42.7 ps
hold, FF, both modes and grades     +11.6 ps       +12.2 ps
power, 850 / 950 MHz                59.75 / 65.51  59.80 / 65.57
                                    mW             mW
IR drop, worst rail, 850 / 950 MHz  0.95 / 1.04%   1.29 / 1.43%
idle to load, 850 / 950 MHz (own)   4.46 / 4.17%   4.58 / 4.28%
trunk: gates, insertion, skew       111.8 to       113.9 to
(SS)                                120.7, 314.8,  125.9, 308.3,
                                    54.4 ps        50.9 ps
skew at FF                          39.4 ps        42.9 ps
placed cells, spares among them     105,275        104,420
                                    (1,125)        (1,125)
synthesized cells                   92,633         92,633
hold cells, global route and ECO    1,667, 70      1,602, 112
wire (sign-off)                     874,534 um     791,520 um
coverage, lines and branches        97.0%, 96.4%   97.0%, 96.4%
(850 MHz)
mutants, all and control (850 MHz)  26 and 17 of   26 and 18 of
                                    30 and 20      30 and 20
=================================== ============== ==============

Against r22, the synthesized netlist lost 43 cells (92,676 to 92,633), the
link's offer-again state among them. Setup at 950 MHz is +46.1 ps against
+35.3 ps (landscape) and +42.7 ps against +34.5 ps (portrait). The
landscape's skew at SS fell from 62.3 to 54.4 ps. The mutants' survivors are
release 3.2's seven (verification plan, Mutants); the portrait's control
draw does not hold the group former's line 487 and catches 18 of 20. The testbench's runs took
under 40 s in every counted run (42 s in the first landscape 950 MHz run).

Continuous integration
----------------------

``.ci/run`` on a clean clone of 73a4331, with an empty ``HOME``, passed in
1,268 s (load 2.1 at the start and 9.6 at the end, beside the landscape's
own checks and 950 MHz hand-off). Its bench step gave 97.0% of lines and
96.4% of branches and caught 26 of 30 and 17 of 20 mutants at 850 MHz, and
both probe lanes passed (161 s and 156 s), ``cfg_reset_after_pix_reset`` and
``row_wipe`` among their runs.

Release bars
------------

After the record was committed (20e830d), both clones were pulled to
f22f8b3 (documents only since 73a4331; ``make layout`` ran no tool) and two
levels were started with ``--release``, side by side, each with its own
``--out`` (run r23b)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS replay_compressor_portrait_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The landscape's 850 MHz release run, started in the same minute, was stopped
by the out-of-memory killer eight minutes in (its Python process at 11.5 GB)
with nothing else running, so two sign-off runs started together can exceed
the machine's 47 GB in their first minutes. The first portrait 950 MHz run
above may have died of the same and not of the stray checks alone.

Not run
-------

The release bars on ``replay_compressor``, ``replay_compressor_950`` and
``replay_compressor_portrait``. A single uninterrupted ``make
signoff`` of both outlines in one clone was not made; the two outlines ran
in two clones of the same commit.

