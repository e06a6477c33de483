Run r9: ECO 1 on release 1.0's routed layout
============================================

ECO 1 keeps the rows that the encoders abandon before a late frame and
reports a bit rate of 0 after an empty selection (plan, section ECO 1). It
ran in the working tree with ``make eco1`` on release 1.0's routed
database, which the working tree held with run r8's digests, and the
sign-off command then ran on ``replay_compressor_eco1`` at commit 4023a6b
(``-j 6``, about 58 minutes)::

    SIGNOFF PASS replay_compressor_eco1: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Record was not compared (its figures were first written here) and no
``[[fault]]`` is listed. A second run of ``make eco1`` after the ECO's
settings and hook were moved out of the release's files (commit aa8628c)
gave the same final DEF and netlist, byte for byte.

The edits
---------

The patched synthesis and the release netlist were compared endpoint by
endpoint. 485 register inputs compute something else, 20 of which only the
proof found after simulation had passed them. A first try that trusted
simulation alone missed ``next_rate[7:0]``, and the equivalence checker
stopped it as undecided with points that differ::

    endpoints compared 21767, changed 485
    endpoints given a new cone 173, endpoints mended by moving an input of their gate 190
    cells copied 440, new registers 1, nets made 441, layout nets reused 363, pins of layout cells moved 403
    edited layout: every endpoint proved to compute what the new netlist does, after 4 attempts

The encoders themselves did not change; the readers of the eight valid bits
moved to the masked nets. ``u_scheduler.list_silent`` went into scan chain 5
and onto the leaf net ``clknet_leaf_89__0004_`` of the scheduler gate.

Placement, routing and repair
-----------------------------

The 441 new cells were placed with the 107,718 others locked (farthest 10.3
um from the centre of their nets), and the 943 touched nets routed
incrementally with no overflow and no router marker. The first extraction
found the new logic slow::

    clk_core slow  setup      -97.1      -2103.9      124
    worst setup through the ECO's nets -97.1 ps, worst hold 21.1 ps
    slew and capacitance violations 186

Repair on the touched nets, three rounds on extracted wires, added 111
buffers and left +24.5 ps of setup through the ECO's nets and no slew or
capacitance violation. The sign-off command read +44.7 ps.

Figures
-------

========================= ================= ================= ========================
figure                    release 1.0 (r8)  ECO 1 (r9)        source
========================= ================= ================= ========================
setup, every corner       +52.2 ps          +44.7 ps          sign-off
hold, every corner        +12.3 ps          +12.3 ps          sign-off
clock skew                24.5 ps           24.7 ps           sign-off
power, workload           84.8 mW           84.8 mW           sign-off (estimate)
IR drop, worst rail       1.69%             1.69%             sign-off (estimate)
placed cells              108,084           108,306           sign-off
DRC markers judged        0                 0                 sign-off
coverage, lines/branches  98.1% / 96.9%     98.3% / 97.1%     sign-off
mutants, all/control      27/30, 18/20      27/30, 18/20      sign-off
trunk, region gates       112.8-126.5 ps    112.8-126.5 ps    own, trunk report
trunk, leaves             309.4-335.1 ps    309.4-335.6 ps    own, trunk report
trunk, skew               25.7 ps           26.1 ps           own, trunk report
idle-to-load cell power   4.54%             4.55%             own, power figure
SLVT share                2.1%              2.2%              own, layout figures
flops behind root gate    99.48%            99.48%            own, layout figures
scan chains               16 of 16          16 of 16          own, scan shift
worst slew                241 ps            299.4 ps          own, flow/limits.tcl
========================= ================= ================= ========================

The slew figures are not alike: r8's 241 ps is the sign-off timer's worst
pin, r9's 299.4 ps is the flow's own judgement on the ECO's DEF (limit 320
ps, one net over its 288 ps target, ``_0274_``, which an unchanged gate
drives and which the ECO left alone). The sign-off electrical check passed.

Goals
-----

The ECO's configuration bounds what it may change. The bounds were set from
this run's frozen figures after it (commit c8e6e1e), so r9 checked only the
locked goals; run r10 is the first to check these:

============== ====== ===== ==================================================
figure         r9     bound derivation
============== ====== ===== ==================================================
cells_added    552    600   440 cells of the proved cones, the new register and
                            111 repair buffers
cells_removed  330    360   the gates that the change leaves without loads
cells_resized  0      0     unchanged cells keep their sizes
cells_moved    0      0     unchanged cells are locked
nets_rerouted  1,441  1,500 552 new nets, 330 removed and 559 whose wires changed
                            (502 with new pins, 57 moved by the router as
                            neighbours)
============== ====== ===== ==================================================

The mutant check's five survivors lie in logic that ECO 1 does not change
(``core_clocking``, ``input_config``, ``signature_crc`` and two in
``encoder_group_former``), as in run b3. No mutant of the 50 drawn fell on
a line that the patch changes, so the check says nothing about those lines
beyond the two new cases, which fail on release 1.0's RTL, the change taken
out whole (run b4).

Every own check of ``make signoff`` passed on this layout (``make own-checks``).
