Timing constraints
==================

The block is timed from one SDC, ``constraints/replay_compressor.sdc``, at two
speed grades and in two modes. The grade sets ``clk_core``'s period and
nothing else: 1,176 ps at 850 MHz (the default) and 1,052.6 ps at 950 MHz,
given as ``CLK_CORE_PERIOD_PS`` by each grade's sign-off configuration
(``replay_compressor`` and ``replay_compressor_950``, and
``replay_compressor_portrait`` and ``replay_compressor_portrait_950`` for the
portrait layout) and, for the layout, by make. Each of the two layouts is
built against the 950 MHz constraints and signed off at both. The portrait
layout uses this file unchanged: outline and pin places enter no constraint. Any other value stops the SDC with an error. In both
grades the two modes are as follows. ``func`` runs the four clocks at their functional periods and ``shift``
runs the tester's 10 ns clock into all four clock ports, each port keeping its
own clock name. The mode comes from ``SIGNOFF_MODE`` (``func`` when it is not
set). Times are in ps and loads in fF, the units of the ASAP7 libraries.

The same file serves the flow before the clock tree (ideal clocks) and after
it (propagated clocks, ``clock_tree_built`` set to 1). Port budgets count from
the mean clock arrival at the registers, so the flow must source the SDC again
once the tree is built. Chip integration gets a stand-alone copy for each
mode, written from this file (section Stand-alone SDCs).

Clocks
------

========== ============ ================= ============ =================
clock      func period  func setup margin shift period shift setup margin
========== ============ ================= ============ =================
clk_core   1176         35.3              10000        300
(950 MHz)  1052.6       31.6              10000        300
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

=============================================== ========== ==========
item                                            850 MHz    950 MHz
=============================================== ========== ==========
period                                          1,176      1,052.6
setup uncertainty                               -35        -32
clock to output and setup of the scan flops     about -90  about -90
skew between launch and capture leaves          about -30  about -30
5% derate on the path and the unshared tree     about -60  about -55
left for logic and wire                         about 960  about 845
=============================================== ========== ==========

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
the same paths: ``clk_core``'s period between it and each of the other clocks
(1,176 ps at 850 MHz, 1,052.6 ps at 950 MHz, written T below), and 2,105 ps
between ``clk_cfg`` and ``clk_pix`` at both grades. The 950 MHz grade
tightens every bound with ``clk_core`` on one side by 123.4 ps, and the least
slack on them in release 2.2's layout was then still 552.5 ps (design review,
row G7). The bound keeps a Gray
pointer's bits within one period of each other at the synchronizer, and keeps
the data of a handshake or a FIFO word settled before the synchronized
request or pointer that qualifies it.

Every bound runs from the launching registers of one scheme to its capturing
registers, named by their flat instance names, and never covers a whole unit
or a whole clock. A path between clocks that no scheme intends is then timed
as synchronous and fails, even where it starts and ends in units that have
intended crossings. The SDC stops with an error when a name matches no
register on its clock. The crossing declarations of the sign-off
configuration name the same registers, one entry for each handshake or FIFO.

.. list-table::
   :header-rows: 1

   * - scheme
     - launching registers
     - capturing registers
     - bound (ps)
   * - input FIFO pointers
     - ``u_input.u_fifo_write.write_pointer`` (pix),
       ``u_input.u_fifo_read.read_pointer`` (core)
     - ``stage_1`` of ``u_input.u_fifo_read.u_write_pointer_sync`` (core)
       and ``u_input.u_fifo_write.u_read_pointer_sync`` (pix)
     - T
   * - input FIFO reset handshake
     - ``u_input.u_fifo_write.far_seen`` (pix),
       ``u_input.u_fifo_read.u_catcher.u_sync.stage_2`` (core)
     - ``stage_1`` of ``u_input.u_fifo_read.u_far_seen_sync`` (core) and
       ``u_input.u_fifo_write.u_far_caught_sync`` (pix)
     - T
   * - output FIFO pointers
     - ``u_rate.u_output_fifo.write_gray`` (core), ``read_gray`` (tl)
     - ``stage_1`` of ``u_rate.u_output_fifo.u_write_pointer_sync`` (tl)
       and ``u_read_pointer_sync`` (core)
     - T
   * - output FIFO reset handshake
     - ``u_rate.u_output_fifo.far_seen`` (core),
       ``u_rate.u_output_fifo.u_tl_catcher.u_sync.stage_2`` (tl)
     - ``stage_1`` of ``u_rate.u_output_fifo.u_far_seen_sync`` (tl) and
       ``u_far_caught_sync`` (core)
     - T
   * - core configuration handshake
     - ``u_registers.u_core_link.request`` (cfg),
       ``u_scheduler.u_config.config_ack`` and ``needs_config`` (core)
     - ``u_clocking.u_request_sync.stage_1`` (core),
       ``u_registers.u_core_link.u_sync.stage_1`` (cfg)
     - T
   * - pixel configuration handshake
     - ``u_registers.u_pix_link.request`` (cfg),
       ``u_input.u_config.ack`` and ``needs_config`` (pix)
     - ``u_input.u_config.u_request_sync.stage_1`` (pix),
       ``u_registers.u_pix_link.u_sync.stage_1`` (cfg)
     - 2,105
   * - status handshake
     - ``u_scheduler.u_status.status_request`` (core),
       ``u_registers.u_status_link.ack`` (cfg)
     - ``u_registers.u_status_link.u_sync.stage_1`` (cfg),
       ``u_scheduler.u_status.u_ack_sync.stage_1`` (core)
     - T
   * - input FIFO words
     - ``u_input.u_fifo_write.entry`` (pix)
     - ``u_input.u_fifo_read.read_word`` and ``frame_start_read`` (core)
     - T
   * - output FIFO words
     - ``u_rate.u_output_fifo.storage`` (core)
     - ``u_rate.u_tl_port.tl_data``, ``tl_start``, ``tl_end``,
       ``packet_open`` and ``words_owed`` (tl)
     - T
   * - core configuration word
     - ``u_registers.u_core_link.data`` (cfg)
     - ``u_scheduler.u_config.shadow_width``, ``shadow_height``,
       ``shadow_grant`` and ``shadow_full`` (core)
     - T
   * - pixel configuration word
     - ``u_registers.u_pix_link.data`` (cfg)
     - ``u_input.u_config.shadow_*`` (pix)
     - 2,105
   * - status snapshot
     - ``u_scheduler.u_status.status_data`` (core)
     - the ten snapshot copies in ``u_registers`` (``list_pending`` to
       ``frame_count``), ``irq_status`` and ``cfg_irq`` (cfg)
     - T

From release 3.0 the frame interrupt's two flops are RTL registers
(``irq_status[2]``, ``irq_enable[2]``), so the status snapshot's bound covers
the frame cause by the ``irq_status`` pattern. Release 2.2 took the cause into
the spare flop ``spare_registers_00_dff_0`` and named it in the bound (design
review, row E1).

Each reset input is bounded in ``func`` from its port to the set pins of its
own reset synchronizer and of the FIFO reset catchers that it sets, at the
faster of its own clock and the catcher's:

============== ================================================ ==========
reset          set pins of                                      bound (ps)
============== ================================================ ==========
``rst_core_n`` ``u_clocking.u_core_reset_sync``, the catchers   T
               of both FIFOs
``rst_pix_n``  ``u_input.u_pix_reset``,                         2,105
               ``u_input.u_fifo_write.u_catcher``
``rst_pix_n``  ``u_input.u_fifo_read.u_catcher``                T
``rst_tl_n``   ``u_rate.u_tl_reset_sync``,                      1,600
               ``u_rate.u_output_fifo.u_tl_catcher``
``rst_tl_n``   ``u_rate.u_output_fifo.u_core_catcher``          T
``rst_cfg_n``  ``u_registers.u_reset_sync``                     5,000
============== ================================================ ==========

The narrowing was seen to catch a bad input. The fixture
``tests/fixtures/unintended_crossing.tcl`` rewires, in a copy of the run r4
layout, the first stage of the far-seen synchronizer (``clk_tl``) to the
output FIFO's binary write count (``clk_core``), a crossing inside ``u_rate``
that no scheme intends. The crossing check passed it under the former
unit-wide declarations and fails it as unlisted under the narrowed ones.
Timed in OpenSTA at SS on the r4 netlist with the same pin rewired, the
former SDC bounded the path and met it by 1,041.82 ps, while the narrowed one
times it as synchronous from ``clk_core`` to ``clk_tl`` and fails it by
431.28 ps.

Gate enables
------------

Every gate enable is a register on the always-on branch, whose flops reach
about 325 ps on the routed tree. The root gate's clock pin is reached at
8 ps and the region gates' at 123 to 139 ps. An enable therefore has
T + 8 - 325 ps at the root gate and T + 123 - 325 ps at the earliest region
gate, less the flop's clock to output, the gate's setup of about 68 ps, the
uncertainty and the derate: about 670 ps and 790 ps at 850 MHz, and about
550 ps and 670 ps at 950 MHz. The enables
are shallow OR terms of registered busy levels and need far less.

The memories' clock gates take their enables straight from registers of
their own region, launched at up to about 340 ps. Each gate stands on its
region's memory branch, whose gate clock pins are reached about 50 ps ahead
of the leaves less the gate's own delay, at about 230 to 270 ps at SS. An
enable therefore has T + 230 - 340 ps less the same terms, about 950 ps at
850 MHz and 830 ps at 950 MHz, and one register's clock to output needs far less. Before the tree the
SDC gives those pins 260 ps and the memory clock pins 300 ps, so that
synthesis and placement see these paths and the paths into the memories no
easier than after the tree.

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
* Bound and no removal check from the reset ports to the set pins of the
  reset synchronizers and FIFO reset catchers in ``func``: assertion is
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

Stand-alone SDCs
----------------

Chip integration takes one SDC for each mode and grade that stands alone,
``replay_compressor_func.sdc`` and ``replay_compressor_shift.sdc`` in the
hand-off folder of each grade. Each is written from the sign-off SDC by::

    CLK_CORE_PERIOD_PS=1052.6 tclsh scripts/standalone_sdc.tcl MODE OUTPUT ARRIVALS

with MODE ``func`` or ``shift`` and the grade's period (``1176`` for
850 MHz). ARRIVALS holds the clock arrivals of the layout handed off, which
the hand-off measures. The period is written into the copy's first line. The
generator reads
the sign-off SDC in a Tcl interpreter of its own, with the mode fixed and the
tree taken as built, and writes each constraint as one plain SDC command under
the heading and reason comment of the sign-off SDC. The copy sources nothing
and reads no variable of the build machine. It starts with a comment that
names its generator and a ``set_units`` line (ps and fF). Every
``set_driving_cell`` stands alone on its line, so the copy that the timing
views are made from can drop them by line.

The sign-off SDC keeps the helper. The sign-off command counts each port
budget from the mean clock arrival of the tree that the layout actually has,
at each corner, and the same file serves synthesis and placement, where the
budgets count from the bare clock. Numbers written into that file would hold
for one layout at one corner only and would have to be measured again after
every change of the tree. The stand-alone copies serve a layout that no
longer changes, so they carry the numbers of that layout.

The helper gives each port delay a reference pin: the clock pin of the
register whose arrival, taken midway between early and late, lies nearest
the mean of its clock. The timer then counts a ``-max`` delay from that pin's
late arrival and a ``-min`` delay from its early arrival. The copies add
these arrivals to each input delay and subtract them from each output delay,
the late arrival at SS for ``-max`` and the early arrival at FF for ``-min``,
the corners where setup and hold bind. Each corner is timed in a session of
its own, so the helper picks its register at each corner separately.

The figures below were measured on the final layout of run r8 with that run's
sign-off parasitics, and ``scripts/reference_arrival.tcl`` printed them. It
reads the final netlist, one corner's SPEF and the sign-off SDC in OpenSTA,
and prints for each clock its registers, the lowest, mean and highest of
their arrivals (midway between early and late, as the helper takes them) and
the early and late arrival at the register that the helper picks. The netlist
is the one that the sign-off command writes from the final DEF::

    CORNER=SS NETLIST=final.v SPEF=SS.spef SEQUENTIAL_LIB=DIR \
        sta -exit scripts/reference_arrival.tcl

``SEQUENTIAL_LIB`` names the folder of the sign-off command's copies of the
ASAP7 sequential libraries. The means agree with the sign-off command's
``clock_arrival`` figures of run r8 at SS, TT and FF, and the arrivals agree
with the clock network delay that ``report_checks`` gives on the port paths
of the sign-off SDC. In ``shift`` those port paths show the same arrivals.

========== =========== ============ ============ ============ ============
clock      registers   SS mean (ps) SS late at   FF mean (ps) FF early at
                                    register                  register
========== =========== ============ ============ ============ ============
clk_core   18,316      297.99       323.49       180.67       166.27
clk_pix    1,247       110.96       120.55       65.54        60.28
clk_tl     157         63.62        69.37        37.54        34.49
clk_cfg    338         160.62       171.42       100.54       93.33
========== =========== ============ ============ ============ ============

The mean of ``clk_core`` stays under the 350 ps leaf insertion that the
trunk is planned for, and its late arrival agrees with the 325 ps at which
the always-on flops are reached (section Gate enables). Its registers spread
over 287 to 310 ps at SS, midway between early and late. For
example, ``pix_*`` get ``-max 1070.55`` (950 + 120.55) and ``tl_*`` outputs
``-max 570.63`` (640 - 69.37) and ``-min -34.49``. The arrivals are written
to 0.01 ps, so the copies keep to the sign-off slack within the 0.05 ps that
the check below allows.

Setup at FF and hold at SS are checked against the other corner's arrival,
so there the copies differ from the sign-off SDC by up to the spread between
the two corners (157 ps for ``clk_core``, 60 ps for ``clk_pix``, 35 ps for
``clk_tl`` and 78 ps for ``clk_cfg``), towards more margin on inputs and
less on outputs. The chip must take the copies for setup at SS and hold at
FF. The table in the generator holds run r8's figures. ``make handoff``
measures the arrivals of the layout that it hands off in the same way, from
that layout's sign-off netlist and parasitics, and gives them to the
generator in place of the table, so the copies always carry the figures of
their own layout. On run r8's layout the measured arrivals equal the table,
and the func copy came out the same file. On release 2.1's layout (run r15) they are
``clk_core -max 316.91 -min 162.67``, ``clk_pix -max 127.25 -min 64.85``,
``clk_tl -max 70.43 -min 35.50`` and ``clk_cfg -max 187.39 -min 101.95``
(release 2.0, run r13: ``clk_core -max 316.57 -min 159.79``).

Each copy was read in OpenSTA (``sta``) on the final netlist of run r8 with
its sign-off parasitics, without the helper, and gave no warning. Against the
sign-off SDC read in the same way, ``report_checks`` from and to 18 ports,
into a pointer synchronizer and from ``rst_core_n`` gave the same slack
within 0.05 ps, setup at SS and hold at FF, in both modes. Some of them:

================= ============== ============== ============== ==============
``func``, ps      setup at SS                   hold at FF
----------------- ----------------------------- -----------------------------
path              sign-off       stand-alone    sign-off       stand-alone
================= ============== ============== ============== ==============
from pix_valid    878.72         878.71         23.67          23.67
from tl_ready     390.85         390.85         36.21          36.21
from cfg_req      1,899.83       1,899.83       56.97          56.97
from scan_in[0]   114.51         114.50         128.14         128.15
to tl_data[0]     722.35         722.35         68.84          68.84
to cfg_rdata[5]   1,850.46       1,850.46       95.47          95.47
to scan_out[15]   2,124.23       2,124.23       94.49          94.49
pointer crossing  1,003.90       1,003.90       no path        no path
from rst_core_n   766.71         766.71         no path        no path
================= ============== ============== ============== ==============

Constraints outside the timing views
------------------------------------

A Liberty view of the block keeps only the arcs between its pins, timed with
the block's case analysis and exceptions, and drops every path that starts
and ends inside it. The constraints below are not carried by the
views, and the chip must apply them itself. The SDC has no exception with
``-through``.

.. list-table::
   :header-rows: 1

   * - constraint
     - what the views hold
     - what the chip must apply
   * - crossing bounds on synchronizer first stages and qualified data
       (section Crossing bounds), ``set_max_delay -ignore_clock_latency``
       with ``set_false_path -hold`` from register to register
     - nothing, the paths lie inside the block and were closed at its
       sign-off
     - nothing when the block is timed by its views. When the chip times the
       block's netlist flat, the CROSSINGS section of the stand-alone SDC,
       with every pin under the block's instance, or the crossings are timed
       as synchronous between unrelated clocks
   * - reset bounds in ``func``, ``set_max_delay -ignore_clock_latency``
       from each ``rst_*_n`` to set pins, with ``set_false_path -hold``
     - a setup check of each reset pin against each clock that captures it,
       and no hold check
     - ``set_false_path -hold`` to each reset pin, and a
       ``set_max_delay -ignore_clock_latency`` from the chip's reset source
       to the pin no larger than the block's bound for that reset, in place
       of a synchronous check against the block's clocks, to which the reset
       is asynchronous
   * - ``set_case_analysis 0`` on ``scan_en`` in ``func``
     - no arc from ``scan_en`` in either mode
     - ``scan_en`` held at 0 in functional timing, and settled before the
       first shift edge and held while the chains shift
   * - ``set_case_analysis 1`` on ``scan_en`` and every ``rst_*_n`` in
       ``shift``
     - the shift views are timed with the gates forced open and no reset
       asserted
     - ``scan_en`` and every reset held at 1 while the tester shifts
   * - 5% early and late derates on cells and nets, 10% on the memories
     - no derate. A view written by OpenSTA's ``write_timing_model`` from the
       ``func`` copy at SS came out the same with these derates, without them
       and with a late derate of 2
     - a cell derate of at least 5% early and late on the block's own arcs

The port budgets, drivers and loads are the chip's own side of the
interface, given in the chip integration notes, section Port budgets.
