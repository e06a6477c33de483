Run r18: release 3.0's layout at 950 MHz
=========================================

Release 3.0 builds one layout against the 950 MHz constraints (``clk_core``
at 1,052.6 ps) and signs it off at both grades. The runs below were made in
the working tree at eight threads. The design review's speed grade rows were
written from the first part, before any change to the RTL or the flow.

Release 2.2 at 950 MHz
----------------------

``scripts/grade_timing.tcl`` read release 2.2's sign-off netlist and
extraction (run r17) with the constraints at 1,052.6 ps. Setup at SS, by
path class (``scripts/grade_summary.py``)::

    class          endpoints failing  worst_ps     tns_ps
    in_region          34023      88     -60.0    -2209.8
    port                 434       0      63.1        0.0
    across              3526       0     112.4        0.0
    memory_in           1492       0     140.2        0.0
    gate_enable           20       0     389.9        0.0

Every failing endpoint lies inside one region: 41 in the scheduler (list
absorption and frame cost), 28 in encoder 0 and 19 in encoder 1 (the
predictors' first stage). A ``clk_core`` path loses 119.7 ps between the
grades. The one crossing that failed, into ``spare_registers_00_dff_0``
(-657.8 ps), is release 2.2's ECO flop, whose bound release 3.0's
constraints no longer name. Hold does not depend on the period and stayed at
+11.8 ps at FF.

Trials
------

Trial a (constraints at 950 MHz, the flow of release 2.2). Synthesized
against 1,052.6 ps, the RTL met the grade: the flow's timer read +53.8 ps of
setup at SS, and the sign-off's timing group (``--only timing``) passed with
+60.8 ps at SS (``u_scheduler.u_list.age[4][0]``) and +5.1 ps of hold at FF
(``u_input.u_position.in_data[65]``, an input from ``pix_data``). The review's
RTL fixes for the list absorption and the frame cost (rows G1 and G3) were
therefore not made. Two things missed:

* The region gates arrived at 153 to 165 ps, against 114 to 126 ps in
  release 2.1, and the trunk report read 346.2 ps of insertion at SS, over
  the release target of 340.5 ps (``TRUNK FAIL``). The input region's gate
  stood 175 um from the root gate. At a 90 um trunk spacing that is two
  stretches of 87.5 um with one buffer, the first of them driven by the root
  gate itself. The gate arrived late and the trunk stage padded the other
  four gates to it (20 trunk buffers and pads against 11 in release 2.1).
* pix_data's input hold at FF, 5.1 ps in sign-off after the hold repair on
  the global routes had held it to 15 ps.

Trial b (trunk spacing 75 um, an ECO hold floor of 10 ps, three tie cells a
spare cluster). The region gates arrive at 112 to 120 ps and the leaves by
308 ps at SS. Setup in the flow's timer fell to +24.4 ps
(``u_encoder_0.r_sizes[11]``, from the predictor); the two trials differ in
synthesis and placement as well as in the trunk. The flow read 10.6 ps of
hold at FF, so the ECO stage had nothing to mend, and the sign-off at
850 MHz read 8.6 ps there (+150.2 ps of setup at SS).

Trial c (ECO hold floor at the hold margin, 15 ps). The ECO stage mended the
routed layout on extracted wires, and hold at FF rose to 17.0 ps or more in
the flow's timer with setup unchanged::

    before: clk_pix  fast  hold        10.6
    after:  clk_core fast  hold        17.0
            clk_pix  fast  hold        18.3
    router markers 0

=================================== ============ ============ ============
figure (flow's timer, SS unless     trial a      trial b      trial c
noted)
=================================== ============ ============ ============
setup, clk_core                     +53.8 ps     +24.4 ps     +24.4 ps
hold at FF, worst clock             +6.0 ps      +10.6 ps     +17.0 ps
region gates                        153 to 165   112 to 120   112 to 120
latest leaf                         344.1 ps     308.2 ps     308.2 ps
trunk buffers and pads              20           11           11
placed cells, flow's count          103,985      104,261      \-
SLVT share, flow's count            7.0%         3.0%         3.0%
=================================== ============ ============ ============

Trial c's final DEF and netlist (``86745298...``, ``8aef50d0...``) are the
layout of release 3.0, signed off in run r19.

Not run
-------

Trial a and trial b were not signed off whole. Trial a ran the sign-off's
timing group at 950 MHz and the layout and logic groups (whose power and
drop needed the 950 MHz cases, not yet made), trial b the whole 850 MHz
sign-off and the 950 MHz bench, coverage, gatesim, power and drop. Trial c
was signed off only as run r19.
