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

=============================================== ==========
item                                            ps
=============================================== ==========
period                                          1,176
setup uncertainty                               -35
clock to output and setup of the scan flops     about -90
skew between launch and capture leaves          about -30
5% derate on the path and the unshared tree     about -60
left for logic and wire                         about 960
=============================================== ==========

The macros take about 240 ps from clock to output with their 10% derate, so
their read data is registered beside them and their inputs leave a register
one cycle ahead.

Port budgets
------------

Outside delays count from the mean arrival of the port's clock at its
registers, so each port keeps the rest of the period inside the block, less
the setup uncertainty:

========= ============ ============= ================
ports     period (ps)  outside (ps)  inside (ps)
========= ============ ============= ================
``pix_``  2,105        950           about 1,090
``tl_``   1,600        640           about 910
``cfg_``  5,000        2,750         about 2,100
``scan_`` 10,000       5,000 (shift) about 4,700
========= ============ ============= ================

Every input is driven by ``BUFx4_ASAP7_75t_R`` (clocks by
``BUFx8_ASAP7_75t_R``) and every output drives 10 fF. Each port meets a
buffer in the layout before any logic.

Crossing bounds
---------------

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` at
the period of the faster clock of the two, with ``set_false_path -hold`` on
the same paths: 1,176 ps between ``clk_core`` and each of the other clocks,
and 2,105 ps between ``clk_cfg`` and ``clk_pix``. The reset inputs are
bounded at the faster of their own clock and the capturing clock. The bound
keeps a Gray pointer's bits within one period of each other at the
synchronizer, and keeps the data of a handshake or a FIFO word settled before
the synchronized request or pointer that qualifies it.

Gate enables
------------

Every gate enable is a register on the always-on branch, whose flops reach
about 325 ps on the routed tree. The root gate's clock pin is reached at
8 ps and the region gates' at 123 to 139 ps. An enable therefore has
1,176 + 8 - 325 ps at the root gate and 1,176 + 123 - 325 ps at the earliest
region gate, less the flop's clock to output, the gate's setup of about
68 ps, the uncertainty and the derate: about 670 ps and 790 ps. The enables
are shallow OR terms of registered busy levels and need far less.

Exceptions
----------

Each exception has its reason in a comment above it in the SDC. What covers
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
