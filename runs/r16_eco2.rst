Run r16: ECO 2 on release 2.1's routed layout
=============================================

Release 2.2 adds the frame interrupt and the new ``ID`` value in metal only
(specification, Configuration and status transfers). The change was first
worked through release 2.1's layout (design review, ECO 2 change review)
and then made by ``make eco2`` in the working tree, on release 2.1's final
DEF rebuilt by the same ``make`` and held to run r15's digests::

    build/replay_compressor/6_final.def: OK
    build/replay_compressor/6_final.v: OK

The rebuild follows the constraint of review row E1, which adds the new
status flop to the snapshot's bound; release 2.1's layout came out byte for
byte as r15's, as expected of a pattern that matches no clocked register
there.

Edits and routing
-----------------

The ECO stage reads release 2.1's DEF, makes 55 connections on 16 spare
cells (15 of ``spare_registers_00`` and the OR2 ``spare_registers_01_or2_1``),
cuts 35 inputs from the two tie nets, moves four inputs of existing cells and
creates 16 nets. Every other net is held as special wiring for the session.
The first trial routed each touched net again from scratch. It left three
router markers in the spliced DEF, end-of-line spacing on M2 between the
rerouted ``net136`` and the held ``net3784``: the router took another access
point for a ``net136`` pin beside a patch of ``net3784``, whose end it did not
treat as a line end while that net was special. Nets that only gain a pin now
keep their wiring, and the router adds the branch. Only the four nets that
lose a moved input and the two tie nets are routed again whole. A second
trial took the constant one from the TIEHI, and the sign-off counted that as
one cell added, since a cell with no connected pin counts as no cell. The
constant now comes from a spare inverter whose input stays on the tie net.
With the touched nets on M2 to M5, the spliced layout has::

    router markers 0
    wiring faults 0
    antenna violations 0
    slew violations 0, capacitance violations 0

The 35 nets carry 439.7 um of routed wire against 285.3 um in release 2.1
(``scripts/eco2_wires.py``). The longest additions are ``_0382_`` and
``_0711_`` to the XOR2 (+23.1 and +22.3 um), ``_0968_`` and ``eco2_irq_d``
through the OR2 before ``cfg_irq`` (+15.3 and +15.0 um) and ``_1012_`` to the
OR2 of ``spare_registers_01`` (+10.4 um). ``clknet_leaf_4_clk_cfg`` gains the
two flops' clock pins (+0.7 um), so ``clk_cfg`` has 340 leaves where release
2.1 had 338, and 88 spare flops keep a tied clock pin.

Sign-off in the working tree
----------------------------

The whole check list ran in two parts beside run r17's release 2.1 sign-off,
each in its own out folder, with ``-j 4``. The first part failed only on
crossings, because the configuration did not yet list the snapshot crossing
into the new flop. Listed as qualified, crossings passed (21 of 21). The
bench passed 18 of 18 runs on the patched RTL::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  frozen       10 of 10 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    21 of 21 items passed

``frozen`` gave no changed cell and 35 rerouted nets, with base layers,
pins, pin order, outline and V6 to M9 unchanged::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 35

The 35 are the 16 new nets, the two tie nets, the four nets that lose a
moved input and the 13 that only gain a spare input, as the plan derives
(ECO 2 (release 2.2)). An earlier trial of the comparison, on release 2.1's
DEF with one spare renamed, gave one cell added and one removed, which is why
the spares keep their names and are listed as used.

Timing of the change
--------------------

Worst slack into each endpoint of the change, from the sign-off's netlist
and parasitics of each layout (``scripts/eco2_paths.tcl``), in ps:

====================== ============ ============ ============ ============
D of                   SS setup 2.1 SS setup 2.2 FF hold 2.1  FF hold 2.2
====================== ============ ============ ============ ============
``cfg_irq``            876.0        738.0        60.6         71.0
``cfg_rdata[0]``       3872.0       3870.9       120.5        121.1
``cfg_rdata[1]``       3846.2       3760.8       63.8         96.7
``cfg_rdata[2]``       3807.4       3767.5       146.0        141.6
``frame_count[0]``     963.8        906.0        66.0         110.1
``IRQ_STATUS[2]``                   823.4                     43.1
``IRQ_ENABLE[2]``                   4176.9                    45.3
====================== ============ ============ ============ ============

The paths from the snapshot are bounded at 1,176 ps. The design's worst
slacks stay where release 2.1 had them, +59.7 ps setup and +11.8 ps hold,
since no other path moved. The clk_core trunk reads as in r15 on the ECO's
parasitics (root 8.2 ps at SS, region gates 113.6 to 127.0 ps, insertion
325.8 ps, skew 54.5 ps at SS and 39.0 ps at FF).

Equivalence
-----------

The sign-off's ``equiv`` proves the ECO's netlist equal to the patched RTL's
synthesis (20,070 of 20,070 registers' next states), and ``rtl`` compares it
with the patched RTL (30 points in the scheduler's multipliers rest on random
runs, as in release 2.1). Our own equivalence check gave no answer on the
ECO's netlist: in 1,296 s it found no partner for the two spare flops, which
keep their spare names and hold their registers' complements, and naming
every domain's reset did not change that. ``make eco2-equiv`` therefore
proves the patched synthesis equal to the patched RTL (26 s), and the
sign-off's ``equiv`` carries the step from there to the ECO's netlist.

Not run or left open
--------------------

* The held session's router reports about 111,000 markers over the whole
  block after routing, all on the held special wiring (minimum area, corner
  and end-of-line spacing of pieces of split wires). They are an artefact of
  the session; the spliced layout has none, in the router's check and in the
  sign-off's DRC.
* Scan patterns through the two new flops are not counted, since the flow
  has no ATPG (review row E7).
