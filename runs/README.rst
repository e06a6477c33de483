Runs
====

One row for each run of the flow that decided something. Slack is the worst
setup slack of ``clk_core`` at the slow corner, in ps; hold is the worst
hold slack at the fast corner. Cells are those of the synthesized netlist
for r1 and of the final layout after that. r2's, r4's, r7's to r10's, r12's to r15's and r19's slack is the sign-off
command's (r19's at 950 MHz), r3's, r5's, r6's, r18's and r20's the flow's own (r18's trial c, r20's trial p5); r21's and r22's are the portrait layout's at 950 MHz (r21's landscape's is r19's; r22's is +35.3 ps). DRC counts the rule-deck markers that stock
blocks do not have (r2 ran no deck); the router's own markers were 0 in
every routed run. A dash means the stage that gives the figure
was not reached.

==== ======== ============================ ======= ====== ====== ======== ===== ========== ===========================
run  commit   stage reached                WNS     TNS    hold   overflow DRC   cells      notes
==== ======== ============================ ======= ====== ====== ======== ===== ========== ===========================
r1   b53c6b0  placement, trial clock tree  +38.0   0      \-     \-       \-    90,284     first full-size synthesis,
                                                                                           record "Run r1"
r2   43aca7d  GDS, layout sign-off groups  +55.9   0      +7.4   0        0     108,474    first route, record "Run r2"
r3   966b7dd  GDS, whole sign-off (cut)    +39.5   0      +11.9  0        23260 109,410    frozen outline, record
                                                                                           "Run r3"
r4   5ca848a  GDS, whole sign-off          +51.8   0      +7.3   0        35    108,143    sign-off FAIL on 3 checks,
                                                                                           record "Run r4"
r5   2789743  GDS, drc, power and ir only  +38.0   0      \-     0        0     \-         new grid, VSS drop 1.68%,
                                                                                           record "Run r5"
r6   e994004  GDS, own slew check          +37.7   0      +7.5   0        \-    108,641    slew in sign-off's timer,
                                                                                           record "Run r6"
r7   1b111d9  GDS, whole sign-off          +52.2   0      +12.3  0        0     108,084    FAIL on exceptions alone
                                                                                           (SDC edited mid-run),
                                                                                           record "Run r7"
r8   23c63f6  clean clone, make signoff,   +52.2   0      +12.3  0        0     108,084    SIGNOFF PASS, release 1.0,
              release bars                                                                 record "Run r8"
r9   4023a6b  ECO 1 on r8's routed layout, +44.7   0      +12.3  0        0     108,306    SIGNOFF PASS of
              whole sign-off                                                               replay_compressor_eco1,
                                                                                           record "Run r9"
r10  c8e6e1e  clean clone, make signoff,   +44.7   0      +12.3  0        0     108,306    SIGNOFF PASS, release 1.1,
              release bars                                                                 record "Run r10"
r11  5f0672d  measurement of r9's layout   \-      \-      \-     \-       \-    108,306    power by group, cells by kind,
                                                                                           record "Run r11"
r12  e2011c2  GDS, whole sign-off          +71.7   0      +12.5  0        0     102,562    SIGNOFF PASS, 59.5 mW; pins
                                                                                           moved, record "Run r12"
r13  818efea  clean clone, make signoff,   +51.8   0      +13.2  0        0     102,863    SIGNOFF PASS, release 2.0,
              release bars                                                                 59.4 mW, record "Run r13"
r14  123a652  GDS, whole sign-off          +59.7   0      +11.8  0        0     103,665    SIGNOFF PASS, spares, skew
                                                                                           54.5 ps, record "Run r14"
r15  4a60063  clean clone, make signoff,   +59.7   0      +11.8  0        0     103,665    SIGNOFF PASS, release 2.1,
              release bars                                                                 record "Run r15"
r16  87528c7  ECO 2 on r15's routed        +59.7   0      +11.8  0        0     103,665    all checks pass in two parts,
              layout, sign-off in parts                                                    35 nets, record "Run r16"
r17  4f015f8  clean clone, make            +59.7   0      +11.8  0        0     103,665    SIGNOFF PASS, release 2.2,
              signoff-eco2, release bars;                                                  record "Run r17"
              release 2.1 at d094d2f
r18  3fddb12  950 MHz trials a to c, GDS,  +24.4   0      +17.0  0        \-    106,490    trial a +60.8 ps at 950 MHz
              sign-off in parts                                                            (timing group), record
                                                                                           "Run r18"
r19  6bdb1a9  clean clone, make signoff at +30.5   0      +16.3  0        0     106,490    SIGNOFF PASS at 950 and
              both grades, release bars                                                    850 MHz, release 3.0,
                                                                                           record "Run r19"
r20  fd6b2f0  portrait trials p1 to p5,    +29.3   0      +15.1  0        \-    102,387    portrait floorplan, trunk,
              GDS                                                                          hold repair, record "Run
                                                                                           r20"
r21  fd6b2f0  clean clones, both layouts   +41.4   0      +12.4  0        0     102,387    SIGNOFF PASS on all four
              at both grades, release bars                                                 levels, release 3.1,
                                                                                           record "Run r21"
r22  52d7355  clean clones, both layouts   +34.5   0      +11.8  0        0     104,460    every check but lock passes
              at both grades                                                               on all four levels (the
                                                                                           testbench holds release
                                                                                           3.2's tests), release 3.2,
                                                                                           record "Run r22"
==== ======== ============================ ======= ====== ====== ======== ===== ========== ===========================

The testbench runs that found design errors are recorded under "Testbench
integration", the mutant runs under b2 and b3, the two cases that release
1.0's RTL fails under b4, and the redo cases under b5 and b6.
