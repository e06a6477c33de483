Timing constraints
==================

The block is timed from one SDC, ``constraints/replay_compressor.sdc``, in two
modes. ``func`` runs the four clocks at their functional periods and ``shift``
runs the tester's 10 ns clock into all four clock ports, each port keeping its
own clock name. The mode comes from ``SIGNOFF_MODE`` (``func`` when it is not
set). Times are in ps and loads in fF, the units of the ASAP7 libraries.

The same file serves the flow before the clock tree (ideal clocks) and after
it (propagated clocks, ``clock_tree_built`` set to 1). Port budgets count from
the mean clock arrival at the registers, so the flow must source the SDC again
once the tree is built.

Clocks
------

========== ============ ================= ============ =================
clock      func period  func setup margin shift period shift setup margin
========== ============ ================= ============ =================
clk_core   1176         35.3              10000        300
clk_pix    2105         63.2              10000        300
clk_tl     1600         48.0              10000        300
clk_cfg    5000         150.0             10000        300
========== ============ ================= ============ =================

The functional setup uncertainty is 3% of the period, rounded up to 0.1 ps.
Hold uncertainty is 8 ps on every clock in both modes. Cells and nets are
derated by 5% early and late. The three memories (``fakeram7_256x256``,
``fakeram_256x128``, ``fakeregfile_64x64``) have a typical view only, so their
delays and their setup and hold checks are derated by 10%.

Before the tree, ``clk_core`` is given the insertion that the trunk is planned
to deliver: 350 ps at the leaves, 60 ps at the root gate and 180 ps at the five
region gates. The gate enable paths then show their real budget during
placement. These latencies are not set once the tree is built.

Cycle budget
------------

A register-to-register path in one core region at the slow corner (SS,
0.63 V, 100 C), with scan flops (``SDFHx1``) and the leaf trees below a region
gate not shared by launch and capture (about 170 ps each):

==========Each exception has its reason in a comment above it in the SDC. What covers
each one:

* ``scan_en`` held at 0 in ``func``: functional mode never shifts. The final
  netlist is proved equal to the synthesized one with ``scan_en`` at 0.
* ``scan_en`` and the resets held at 1 in ``shift``: the tester shifts with
  every gate forced open and no reset asserted. The scan shift simulation
  through every chain covers it.
* Bound and no hold check into synchronizer first stages: a first stage may go
  metastable and only the second stage is read. The crossing check holds the
  synchronizer structure.
* Bound and no hold check into the FIFO read and transport output registers:
  a word is read only after the synchronized write pointer shows it. The
  crossing check (qualified data) holds the capture enable to a synchronizer
  output.
* Bound and no hold check into the configuration and status shadows: the data
  is held while the request is high and taken after the synchronized request.
  The crossing check (qualified data) covers it.
* Bound and no removal check from the reset ports in ``func``: assertion is
  asynchronous and release goes through a synchronizer. The crossing check
  (reset scheme) and the reset runs of the testbench cover it.

The crossing check proves structure only. Gray coding of the pointers and the
stability of handshake data while a request is high are covered by the
testbench runs ``reset_random`` (resets at each cycle of a transfer),
``workload`` and ``backpressure``.

The FIFO pointer registers must survive synthesis as their own flops. The top
bit of a Gray pointer equals the top bit of the binary count, and a synthesis
that merges the two launches the crossing from the count, which the crossing
check then reports.
