Run r22: release 3.2, both layouts at both grades
=================================================

The layouts of release 3.2 were built at commit 52d7355: five faults of release 3.1's RTL mended,
the fault that the review of the selection change found (design review,
row C2), and the core clock gates closing after a reset with ``clk_pix``
stopped. The run laid both outlines out again and signed them off from two
clean clones of that commit, side by side. Each had an empty build folder,
an empty ``HOME`` and the locked files beside it, and ran at eight threads.

Trials
------

Before the release run, the RTL with the rate buffer, scheduler and input
mends (commit 6e84d11, before the scan row fault and the gate window were
mended) was laid out in both outlines in working clones, and each was
signed off at 950 MHz:

=========== ============ ========= ========= =============== =================
layout      flow setup   flow hold cells     sign-off setup  sign-off
=========== ============ ========= ========= =============== =================
landscape   +23.4 ps     +15.1 ps  105,721   \-              stopped by the
                                                             out-of-memory
                                                             killer
portrait    +14.3 ps     +15.1 ps  103,298   +27.3 ps        PASS, 27 passed
                                                             (no lock beside)
=========== ============ ========= ========= =============== =================

The landscape's sign-off was killed (its Python process at 13.8 GB) while
the portrait's ran beside it together with two testbench runs and a build
of the probe testbench. The trials showed that the changes fit in the cell
ceiling and close timing with hold cells only at the ends that miss the
margin, and that the crossings, structure and equivalence checks accept the
input FIFO's new handshake.

What ran
--------

Each clone ran ``make signoff-outline OUTLINE=landscape`` or
``OUTLINE=portrait``: the layout from synthesis to GDS, the sign-off at
950 MHz and at 850 MHz (``--record``), then the project's own checks. ``make
hold-cells`` ran on each build afterwards. CI ran on a third clone, of
cd5d032 (later commits than 52d7355 change documents only), beside the two
850 MHz sign-offs.

========== ======================== ========================
layout     final DEF                final netlist
========== ======================== ========================
landscape  ``5c96d64eccd03f73...``  ``cd0cefca59986025...``
portrait   ``7ea5fcc00075c910...``  ``c09cf52dd1211b15...``
========== ======================== ========================

Results
-------

=================================== ==================================================
level                               sign-off (``--record``)
=================================== ==================================================
``replay_compressor_950``           FAIL, 27 passed, failed: lock
``replay_compressor``               FAIL, 27 passed, failed: lock
``replay_compressor_portrait_950``  FAIL, 27 passed, failed: lock
``replay_compressor_portrait``      FAIL, 27 passed, failed: lock
=================================== ==================================================

Each lock check reads::

    FAIL  lock         2 of 3 items passed, 1 s
            fail files: 1 of 261 locked files are missing or changed: tb/replay_compressor_tb.sv

The testbench holds the tests of release 3.2 (verification plan, Runs). The
sign-off command refuses a pending row for the lock::

    SIGNOFF ERROR: signoff/pending: replay_compressor*:lock:files: the lock can't be left open

so the lock stays failing until the locked testbench is renewed, and the
release bars were not run. The checks not applicable are frozen, antenna,
rebuilt, levels, faults and record. Every other check passed at both grades
of both layouts: design, bench (18 of 18), coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings (21 of 21, the input FIFO's handshake among
them), placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack (39 of 39), clocks, electrical, sdc, constrained,
exceptions and goals.

Every own check passed on both layouts (23 on the landscape, 25 on the
portrait with its two pin-order checks): wake, scan, four-state reset,
trunk at SS and FF, floorplan, layout figures, slew, check-pins, six spare
tests, final-equiv, and idle-to-load power at both grades. Each
``make signoff-outline`` therefore ended with exit status 2, from the two
sign-off runs' lock alone, after 10,750 s (landscape) and 11,033 s
(portrait).

The portrait's 950 MHz run, from its log::

    PASS  crossings    21 of 21 items passed, 283 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 705 s
    PASS  slack        39 of 39 items passed, 1647 s
    PASS  power        6 of 6 items passed, 1854 s
    PASS  clocks       28 of 28 items passed, 2737 s
    PASS  ir           2 of 2 items passed, 2888 s
    PASS  drc          3 of 3 items passed, 3119 s
    PASS  routing      6 of 6 items passed, 3362 s
    PASS  mutants      2 of 2 items passed, 3437 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL replay_compressor_portrait_950 (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record

Locked testbench restored
-------------------------

Since the lock cannot stand as a pending row, commit a6403bd gives the
sign-off back its locked testbench, byte for byte, on the locked cases, and
moves release 3.2's tests to the regression testbench, which ``make
bench-probes`` and ``bench-probes-950`` play in CI. No input of the layout
changed: in the landscape clone pulled to a6403bd, ``make layout`` ran no
tool and the final DEF kept its digest. There the checks that read the
testbench ran again at 950 MHz (``signoff run
signoff/replay_compressor_950.toml --only
lock,design,bench,coverage,mutants,gatesim``, run r22b):

=========== ===============================================================
check       result
=========== ===============================================================
lock        PASS, 3 of 3 (261 locked files equal)
design      PASS, 14 of 14
bench       PASS, 18 of 18
coverage    PASS, lines 97.0% (2,111 of 2,176), branches 96.5% (959 of 994)
mutants     PASS, 26 of 30 and 17 of 20 caught (2 proved equivalent)
gatesim     PASS, 24 of 24
=========== ===============================================================

The verdict was ``SIGNOFF PARTIAL replay_compressor_950: 6 passed``. One
more survivor than r22 is in the selection's second visit
(``scheduler_select.v`` line 459), which only the new cases reach. CI on a
clean clone of a6403bd passed in 1,110 s beside this run; its bench step
gave 97.0% and 96.4%, 26 of 30 and 18 of 20 at 850 MHz.

Lock, design and bench passed at 850 MHz in the working tree on the same
RTL (bench 18 of 18 at both grades), and the regression runs passed at both
grades. A whole sign-off run with the locked testbench was not made.

Figures
-------

=================================== ============== ==============
figure (sign-off, SS unless noted)  landscape      portrait
=================================== ============== ==============
setup, 850 MHz                      +155.0 ps      +154.2 ps
setup, 950 MHz                      +35.3 ps       +34.5 ps
hold, FF, both modes and grades     +12.1 ps       +11.8 ps
power, 850 / 950 MHz                59.81 / 65.56  59.61 / 65.36
                                    mW             mW
IR drop, worst rail, 850 / 950 MHz  0.96 / 1.06%   1.20 / 1.32%
idle to load, 850 / 950 MHz (own)   4.53 / 4.25%        4.56 / 4.25%
trunk: gates, insertion, skew       111.1 to       118.7 to
(own, SS)                           120.8, 321.4,  130.9, 310.9,
                                    62.3 ps        51.4 ps
skew at FF (own)                    40.2 ps        43.4 ps
placed cells, spares among them     105,945        104,460
                                    (1,125)        (1,125)
synthesized cells                   92,676         92,676
hold cells, global route and ECO    1,617, 100     1,407, 69
wire (sign-off, 950 MHz)            891,493 um     817,238 um
global route, tracks over capacity  276, 267       162, 162
before and after repair
coverage, lines and branches        98.9%, 97.9%   98.9%, 97.9%
(950 MHz; 97.8% at 850 MHz)
mutants, all and control            27 and 17 of   27 and 18 of
(950 MHz)                           30 and 20      30 and 20
=================================== ============== ==============

Against release 3.1 (run r21), the synthesized netlist grew by 2,092 cells
(90,584 to 92,676): the rate buffer's four-word staging, the selection's
scan position and trial visit, and the input FIFO's handshake. The landscape
layout now gives hold cells only to the ends that miss the margin, as the
portrait layout did, which took its hold cells from 4,439 to 1,717 and its
placed cells from 106,490 to 105,945. Setup at 950 MHz is +35.3 ps against
+30.5 ps (landscape) and +34.5 ps against +41.4 ps (portrait), and hold is
+12.1 and +11.8 ps against +16.3 and +12.4 ps.

The landscape's skew at SS rose from 50.2 to 62.3 ps, within the 70 ps
target; its latest leaves are the always-on set at 321.4 ps and its earliest
the rate region's at 259.1 ps. The mutants' survivors are release 3.1's five
and, in the control draw, the read side's synchronized catcher stuck at 1 in
its clear term (verification plan, Mutants). The bench runs took 51 to 63 s
together in the sign-off runs, which the sign-off command notes as over its
40 s.

Continuous integration
----------------------

``.ci/run`` on a clean clone of cd5d032 passed in 1,700 s, beside the two
850 MHz sign-offs (load about 16 at the start). The probe testbench at both
grades, new in the bench lane, took 112 s at 850 MHz.

Not run
-------

The release bars, ``make handoff`` (the hand-off views of release 3.2's
layouts), the feed-point currents and the wire by layer. A single
uninterrupted ``make signoff`` of both outlines in one clone was not made;
the two outlines ran in two clones of the same commit.
