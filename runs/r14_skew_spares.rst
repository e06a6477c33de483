Run r14: trunk skew at its cause, spare cells and hold repair
=============================================================

Release 2.0 (run r13) signed off with all core clock pins, memory pins
included, spanning 260.5 to 340.5 ps at the slow corner, exactly the 80 ps
limit (design review, row P6). Run r14 found the cause, moved the memory
branch heads, added the spare cells of the plan (Spare cells) and changed the
hold repair to pay for them. Each change was judged at the clock tree stage
and at global route before routing. All runs were in the working tree at
eight threads, except the trials E2 and E3 in copies at four.

Cause of P6
-----------

We ran the clock tree stage on r13's placed database with the leaf arrivals
(slow corner, placement parasitics) printed after each step:

=================== ============ ============ ============ ============ ============ ============
step                always-on    scheduler    rate         input        encoder 0    encoder 1
=================== ============ ============ ============ ============ ============ ============
leaf trees built    145.5-146.3  269.3-272.7  249.6-253.4  276.7-281.9  303.8-309.7  300.1-304.6
leaves balanced     303.4-304.2  297.2-300.6  294.9-298.7  305.9-311.1  301.7-307.6  298.0-302.5
memory heads joined 303.4-304.2  297.2-300.6  307.6-311.5  333.5-338.6  327.3-333.2  311.7-316.2
=================== ============ ============ ============ ============ ============ ============

The floor was read between the second and third rows, at 311.1 ps. Each
memory head stood at the centre of its memory gates and was joined to the
region gate after the balance, so the region gate drove the wire to the
memories itself. That load slowed every leaf behind the gate by 13 to 28 ps
(input 27.7, encoder 0 25.6). The input region's spread of 36.5 ps at sign-off
was its memory clock pin's lead (304.0 ps against leaves from 333.5 ps), not
its leaf tree, whose own spread was 5.9 ps.

Fix: the heads stand beside their region gates and are joined before the
balance, so the wire to the memories hangs on the head. The balance pads
only the leaf trees, the slow floor is read after it, and the stage stops
when the core clock pins span more than 60 ps, a 70 ps budget less a 10 ps
guard for routing and extraction.

Trials
------

================ ====================================== ================= ==================== =======================
trial            change                                 tree stage span   cells other than     result
                                                        (memory pins in)  spares
================ ====================================== ================= ==================== =======================
tap              a tap buffer at the gate, the head at  \-                \-                   stopped at the tree
                 the memories                                                                  stage: encoder 0's
                                                                                               branch 151.1 ps at FF,
                                                                                               target 140.1
r14a             head beside the gate, spares           58.0 ps           103,491              491 over the goal;
                                                                                               3,212 hold buffers
E2               r14a, leaves balanced to 6 ps          \-                \-                   stopped at the tree
                 instead of 12                                                                 stage: encoder 0's
                                                                                               branch 157.9 ps at FF,
                                                                                               target 147.0
r14b             r14a, hold repair may use delay cells  58.0 ps           102,893              route stage added 847
                 (``HB1xp67`` to ``HB4xp67``)                                                  cells at 769 endpoints
E3, r14c         r14b, hold repaired on the global      58.0 ps           102,630              kept
                 routes only
================ ====================================== ================= ==================== =======================

The tap added a stage to the branch, which then arrived too late at the fast
corner to lead encoder 0's leaves. A tighter balance raised the latest leaf,
the floor with it, and the floor's pads then pushed encoder 0's branch past
its fast-corner target. Both were dropped.

The extra cells of r14a were hold buffers (3,212 against r13's 2,613). A hold
run stopped before repair counted 1,614 endpoints under the 15 ps margin at
the fast corner against r13's 1,240, 709 of them memory inputs (r13: 476).
Encoder 1's branch needed two pads to meet the floor, and its fast-corner
lead fell from 24.4 to 13.8 ps. Delay cells give a buffer's delay three or
four times over in one cell. In r14b the tree stage's repair on placement
estimates left 769 endpoints under the margin on the global routes, where
they took 847 more cells, so hold is now repaired once, there. E3 at four
threads and r14c at eight gave the same layout.

Memory branches of r14c at the tree stage::

    core clock pins, memories included: 268.5 to 326.5 ps, 58.0 ps (budget 70, guard 10)
    rate        1 gates  3 pads  fast  142.2 ps (target  145.7, leaves  164.6)  slow  278.9 to  278.9 ps (floor  266.5, leaves  319.4)
    input       1 gates  1 pads  fast  142.3 ps (target  143.8, leaves  162.5)  slow  268.8 to  268.8 ps (floor  266.5, leaves  310.2)
    encoder_1   6 gates  2 pads  fast  143.7 ps (target  138.7, leaves  157.5)  slow  282.2 to  285.5 ps (floor  266.5, leaves  317.0)
    encoder_0   6 gates  0 pads  fast  149.1 ps (target  147.0, leaves  167.0)  slow  271.7 to  278.0 ps (floor  266.5, leaves  322.5)

Skew before and after
---------------------

Trunk report on the routed layout with the sign-off command's parasitics
(r13: release 2.0's clean clone; r14c: the sign-off below). Each region's set
includes its memory clock pins. Arrivals in ps.

=========== ================= ================= ================= =================
set         r13 SS            r14c SS           r13 FF            r14c FF
=========== ================= ================= ================= =================
always-on   303.1-305.7       322.6-325.8       178.4-181.8       188.9-191.7
input       304.0-340.5       271.3-313.9       181.5-204.1       167.9-197.0
encoder 0   279.0-332.7       272.7-325.4       167.9-202.9       171.5-202.5
encoder 1   260.5-316.5       279.8-319.1       148.6-186.1       163.5-186.8
scheduler   292.7-299.7       313.0-317.5       176.7-183.9       188.6-194.1
rate        266.5-309.1       279.2-321.8       157.0-187.2       165.8-197.1
all         260.5-340.5       271.3-325.8       148.6-204.1       163.5-202.5
skew        80.0              54.5              55.5              39.0
=========== ================= ================= ================= =================

Root gate 8.2 ps and region gates 113.6 to 127.0 ps at SS (r13: 8.2 and
114.4 to 126.3).

Spare placement
---------------

45 clusters of 23 cells (1,035), placed after the scan chains by k-means
over each region's cells, all inside their 10 um radius (the farthest member
3.6 um from its centroid in r14a). Distance from a region's cells to the
nearest cluster of the region on r14b's final layout, Manhattan, in um:

=========== ====== ======== ====== ====== ======
region      cells  clusters mean   95%    worst
=========== ====== ======== ====== ====== ======
input       12,329 6        13.7   22.2   146.8
registers   1,126  2        20.4   37.2   127.4
scheduler   12,073 6        13.0   23.4   107.4
encoder 0   27,348 13       13.0   21.8   93.9
encoder 1   27,481 14       13.2   23.9   47.9
rate        7,850  4        12.5   22.4   82.3
=========== ====== ======== ====== ====== ======

The worst cells are outliers placed far from their region. The layout
figures count 1,035 spares, 0 used, and find every free input tied and every
output open.

Sign-off of r14c
----------------

The layout of the flow at commit 123a652, signed off in the working tree by
the sign-off command at ``-j 8``::

    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  slack        39 of 39 items passed, 1047 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS replay_compressor: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every own check passed, the spare checks and their four tests and
``final-equiv`` among them.

==================================== =========== ===========
figure                               r13         r14c
==================================== =========== ===========
setup, every corner                  +51.8 ps    +59.7 ps
hold, every corner and mode          +13.2 ps    +11.8 ps
power at the workload                59.38 mW    59.31 mW
placed cells (goal 104,035)          102,863     103,665
cells other than spares              102,863     102,630
hold buffers (power breakdown)       2,605       2,343
static IR drop                       1.00%       0.87%
SLVT                                 2.2%        2.0%
idle-to-load cell power              4.75%       4.60%
memory-input hold, FF / SS           15.1 / 88.7 17.1 / 90.6
global-route overflow (tracks)       195         216
==================================== =========== ===========

Of the hold buffers, 1,161 sit on scan inputs and 981 lead to memory
inputs. The spare cells draw 0.118 uW of leakage at TT. Hold is 1.4 ps below
r13's and setup 7.9 ps above it.

Not checked
-----------

* The trunk report's fast corner reads the sign-off command's FF parasitics;
  no other tool was compared with it.
* No ECO was made on the spares. The review worked two fixes through the
  plan on paper (design review, rows S1 and S2).
