Run r21: release 3.1, both layouts at both grades
=================================================

Release 3.1 is commit fd6b2f0. The run signed off both layouts from two
clean clones of that commit, one for each outline, side by side: each had an
empty build folder, an empty ``HOME`` and the locked files beside it, and ran
at eight threads. Continuous integration ran on a third clone beside them.

What ran
--------

Each clone began with ``make signoff-outline OUTLINE=landscape`` or
``OUTLINE=portrait``: the layout from synthesis to GDS, the sign-off at
950 MHz and at 850 MHz (``--record``), then the project's own checks. The
final DEFs and netlists came out as before:

========== ======================== ========================
layout     final DEF                final netlist
========== ======================== ========================
landscape  ``8674529836de60e8...``  ``8aef50d0445a0685...``
portrait   ``509adf055ccd70c6...``  ``09dfb581fff6d5ac...``
========== ======================== ========================

The landscape's are run r19's (release 3.0), and the portrait's are the
working tree's trial p5 (run r20).

Both 950 MHz sign-offs were stopped by the kernel's out-of-memory killer
after their coverage checks (the sign-off's Python process at 12.9 and
13.6 GB), while CI's two early sign-off checks and its mutant check ran
beside them. The 850 MHz sign-offs that followed passed. The own checks of
that first pass were stopped by hand, because the trunk and power figures
read the 950 MHz run's parasitics. In the same clones, with the layout stages
up to date, the steps were then run again with no CI beside: ``make
signoff-run GRADE=950`` (portrait, then landscape 11 minutes later), ``make
own-checks``, the release bars at both grades (``signoff run CONFIG
--release`` in their own folders) and, beside them, ``make
handoff-outline``. A whole ``make signoff`` of both outlines in one
uninterrupted run was therefore not made.

Results
-------

=================================== ============================= =========== ============
level                               sign-off (``--record``)       release     release time
                                                                  bars
=================================== ============================= =========== ============
``replay_compressor_950``           PASS, 28 passed, 3,057 s      PASS, 29    3,927 s
``replay_compressor``               PASS, 28 passed               PASS, 29    2,824 s
``replay_compressor_portrait_950``  PASS, 28 passed, 2,980 s      PASS, 29    3,343 s
``replay_compressor_portrait``      PASS, 28 passed               PASS, 29    2,806 s
=================================== ============================= =========== ============

Each release run passed lock, goals and record (17 of 17). The landscape's
first release run at 850 MHz was stopped by the out-of-memory killer after
386 s, beside the two hand-offs, and passed when run again. The checks not
applicable are frozen, antenna, rebuilt, levels and faults, and record in
the plain runs.

Every own check passed on both layouts (23 on the landscape, 25 on the
portrait with its two pin-order checks): wake, scan, four-state reset,
trunk at SS and FF, floorplan, layout figures, slew, check-pins, six spare
tests, final-equiv, and idle-to-load power at both grades. ``make
handoff-outline`` passed every report at both grades of both layouts
(records "Run r21: hand-off reports ...").

Figures
-------

The README's targets give every figure of both layouts at both grades. The
landscape's sign-off figures are r19's to the digit. The portrait's, with
release 3.0's beside them:

=================================== ============== ==============
figure (sign-off, SS unless noted)  landscape      portrait
=================================== ============== ==============
setup, 850 MHz                      +150.2 ps      +161.1 ps
setup, 950 MHz                      +30.5 ps       +41.4 ps
hold, FF, both modes and grades     +16.3 ps       +12.4 ps
power, 850 / 950 MHz                59.78 / 65.51  59.37 / 65.08
                                    mW             mW
IR drop, worst rail, 850 / 950 MHz  1.03 / 1.12%   1.34 / 1.47%
idle to load, 850 / 950 MHz (own)   4.67 / 4.36%   4.65 / 4.33%
trunk: gates, insertion, skew       112.3 to       113.2 to
(own, SS)                           122.9, 310.8,  124.3, 315.0,
                                    50.2 ps        58.5 ps
skew at FF (own)                    37.2 ps        43.2 ps
placed cells, spares among them     106,490        102,387
                                    (1,125)        (1,125)
hold cells, global route and ECO    2,210, 2,229   1,541, 99
wire (sign-off, 950 MHz)            878,295 um     804,340 um
=================================== ============== ==============

The portrait's hold is lower because it carries hold cells only where an
end misses the flow's 15 ps margin. The sign-off's worst end at FF is the
rate buffer's write data (``u_rate.u_queues.memory_write_data[110]`` into
the memory's ``wd_in[110]``), a memory pin with a typical view only, at
+12.4 ps against the flow's +15.1 ps worst. Its drop
is higher because its bump grid has 15 ``VSS`` points against 20.

Continuous integration
----------------------

``.ci/run`` on a clean clone of fd6b2f0 passed in 1,230 s, beside the two
sign-offs (load 3.5 at the start and 20.0 at the end). The portrait's
placement, floorplan check, feed-point check and early sign-off checks took
541 s of the flow lane; the bench lane's mutant check, 1,046 s under that
load, still set the total.
