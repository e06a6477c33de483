Runs
====

One row for each run of the flow that decided something. Slack is the worst
setup slack of ``clk_core`` at the slow corner, in ps; hold is the worst
hold slack at the fast corner. A dash means the stage that gives the figure
was not reached.

==== ======== ============================ ======= ====== ====== ======== ===== ========== ===========================
run  commit   stage reached                WNS     TNS    hold   overflow DRC   cells      notes
==== ======== ============================ ======= ====== ====== ======== ===== ========== ===========================
r1   b53c6b0  placement, trial clock tree  +38.0   0      \-     \-       \-    90,284     first full-size synthesis,
                                                                                           record "Run r1"
==== ======== ============================ ======= ====== ====== ======== ===== ========== ===========================

Cells are those of the synthesized netlist. The testbench runs that found
design errors are recorded under "Testbench integration".
