Run r12: memory clock gates and hold at the memories
====================================================

Run r11 found 29.1 mW of the memories' power charged on clock edges they
mostly ignore, and 6,193 of the 7,862 hold buffers at memory inputs. The RTL
now gates each memory clock pin by its own access enable (commit 7a4d1d7),
and the flow hangs the 14 gates on branches of their own (plan, Power and
area). The trials below ran the whole flow in the working tree at 8 or 5
threads, about 4 minutes to global route each, and were judged at the clock
tree stage and at global route. The run that was kept, r12, is commit
ad061b2 at 8 threads.

Trials
------

Each trial changed what the one before it showed to be at fault. Cells are
the flow's count (``placed_cells`` less nothing: taps and fill are left
out), at the clock tree stage and after repair on global routes.

===== =========================================== ========= ========= ===============================================
trial change                                      cells     cells     what it showed
                                                  (tree)    (routes)
===== =========================================== ========= ========= ===============================================
A     gates ICGx2 (LVT), BUFx8 heads, pads to a   103,884   104,735   ICGx2 took 96 ps and a 160 ps slew into a
      55 ps lead on slow-corner means, 20 ps                          memory's 25 fF clock pin, so three branches
      extra memory hold                                               stayed 20 to 46 ps late and needed no pad
B     ICGx4 gates, BUFx12f heads                  103,309   104,311   the leads held at the slow corner but not at
                                                                      the fast one: a line buffer's clock pin came
                                                                      7 ps after its data flop there, and 1,467
                                                                      hold buffers stayed at the line buffers
C     ICGx8DC gates, BUFx16f heads, lead of       103,165   103,877   the branch has fewer, more loaded stages, so
      30 ps at the fast corner                                        a 30 ps lead at FF was 70 ps at SS: memory
                                                                      pins at 247.8 ps against a latest leaf of
                                                                      337.6, over the 80 ps skew budget
D     ICGx4 gates, 20 ps lead at FF, a floor at   103,219   103,859   within the budget, but the lead at FF, seen
      SS (latest leaf less 70 ps), 10 ps extra                        early against late, is near 10 ps, and 2,040
      memory hold                                                     hold buffers stayed at memory inputs
E     D, placement repairs off                    \-        \-        placement missed by 164.5 ps (TNS -14.2 ns,
      (``-keep_resize_below_overflow 0``)                             350 endpoints); dropped
F     D, leaves at a 5/3 slew (load ratio 1.0)    102,595   \-        624 cells fewer, but leaves reached 347.8 ps
                                                                      against the 350 ps budget; dropped
G     D, power recovery after setup repair at     103,090   \-        129 cells fewer; not worth its setup; dropped
      the tree
H     D, leaves at a 4/3 slew (load ratio 0.8),   101,858   \-        1,361 cells fewer than D, leaves 299.2 to
      no extra memory hold                                            331.3 ps, setup +31.3 ps at the tree
r12   H, with the memory gates' planned latency   101,648   102,562   kept
      in the SDC before the tree
===== =========================================== ========= ========= ===============================================

A, B and C kept the 14 gates beside their memories' clock pins and showed
that the lead is spent where hold binds, at the fast corner, and bounded
where skew is judged, at the slow one. The design review's row P1 asked for
the memory hold rule to be derived; with it, the extra 10 ps of D had no
reason left, and H dropped it.

Hold buffers by where their chains end, followed as in run r11 through
other hold buffers and one inverter. A chain that reaches two ends counts at
both, so the rows add up to more than the buffers. B and r12 were read on
the final DEF, D on the database of the ECO stage, and r9 is release 1.1.

============================ ======== ======== ======== ========
chains ending at             r9 (1.1) B        D        r12
============================ ======== ======== ======== ========
SI pins                      1,442    1,617    1,600    1,582
line buffers (4)             3,279    1,467    1,092    821
CRC memory                   1,563    479      504      19
queue memory                 761      258      268      173
register files (4)           829      170      116      45
hold buffers in all          7,862    4,174    \-       2,972
============================ ======== ======== ======== ========

Sign-off of r12
---------------

The sign-off command ran on r12's layout at commit e2011c2 (``-j 8``, 36
minutes)::

    SIGNOFF PASS replay_compressor: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

======================================= ============== ==============
figure                                  r9 (1.1)       r12
======================================= ============== ==============
power at the workload (TT)              84.8 mW        59.5 mW
standard cells                          30.3 mW        29.3 mW
memories, Liberty                       30.5 mW        6.1 mW
memories, stated                        24.0 mW        24.0 mW
placed cells                            108,306        102,562
setup, every corner                     +44.7 ps       +71.7 ps
hold, every corner and mode             +12.3 ps       +12.5 ps
static IR drop                          1.69%          1.07%
======================================= ============== ==============

The memories' Liberty power came out at 6.14 mW, run r11's gated estimate
of 6.139 mW, so the 14 gates and branch buffers cost little beside it. The
sustained window of the project's own power measurement gives 36.2 mW of
standard cells and 12.4 mW of memories (release 1.1: 37.5 and 33.4), and
idle-to-load 4.76%. Every own check passed on r12's layout, among them the
trunk report (leaves 268.3 to 337.6 ps, skew 69.3 ps with the memory clock
pins, under the 350 and 80 ps limits) and the final netlist's equivalence.

The memory rule of the plan holds on r12's layout. ``scripts/macro_hold.tcl``
on the sign-off netlist and parasitics reads a worst memory-input hold of
16.7 ps at FF (cache copy 0, ``wdata_in[39]``) and 90.3 ps at SS (CRC
memory, ``wd_in[235]``), over the 16 ps that the slow corner asks for, and
setup into the memories of +253.7 ps at SS.

One fault was found after the sign-off. The pins were not release 1.1's:
the floorplan's pin placer assigns pins within their sides from the
netlist, and the changed netlist moved 321 of the 374 signal pins, although
every pin kept its side and the sign-off checks passed. The floorplan now
places every pin from a table generated from release 1.1's final DEF
(``flow/pins.tcl``, by ``scripts/pin_table.py``), and ``make check-pins``
holds the final layout to it (it fails on r12's DEF with 321 pins moved, and
on a copy of a good DEF with one pin moved by 48 nm). r12 is therefore not
the release; run r13 is.
