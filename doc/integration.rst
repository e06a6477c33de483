Chip integration notes
======================

``replay_compressor`` is hardened as one flat ASAP7 block with ten SRAM
macros, and the chip places it as a hard macro, one instance for each
DisplayPort tunnel. These notes give what the chip needs to place, supply,
clock, time and test the block from its hand-off views alone. The port
protocol and the register map are in the *Interface specification*.

Release 3.3 (run r23, commit 73a4331) mends release 3.2's configuration
links and lays both outlines out again. The pins, pin order, outlines,
power grids, feed points and macro places are release 3.1's, so both
layouts drop into the same slots. The netlists, placements and clock trees
are new. For the chip, the timing of ``clk_pix`` stops is looser than in
release 3.1 (section Clocks), a frame that starts in the first 12
``clk_pix`` cycles after the clock runs again following a reset is dropped
whole (section Resets), a configuration write reaches each side within
the time that the *Interface specification* states (Registers), and a
register-side reset needs no relation to ``clk_pix``, since the offered
word stays stable until the far side has taken it. Run r23 signed both layouts off at both
grades and made their hand-off views (section Hand-off views).

Every figure below names the run that made it. Run r23 is release 3.3's
release run (commit 73a4331): both layouts built from clean clones, the
sign-off of both grades on each and the hand-off views of each grade. The
portrait layout's notes are in the section Portrait outline, and everything
else here is the landscape layout's. No port was added, removed or moved
since release 1.1 (every pin stands where it put it, which ``make
check-pins`` holds), and the port budgets and the register map are release
2.2's. Against release 3.0's release run (r19, commit 6bdb1a9), the
landscape layout's main figures are:

============================================= ============== ============== ==============
figure                                        r19 (3.0),     r23 (3.3),     r23 (3.3),
                                              950 MHz        850 MHz        950 MHz
============================================= ============== ============== ==============
power at the workload (TT), stated power in   65.51 mW       59.75 mW       65.51 mW
setup slack, every corner                     +30.5 ps       +165.8 ps      +46.1 ps
hold slack, every corner                      +16.3 ps       +11.6 ps       +11.6 ps
static IR drop, worst rail                    1.12%          0.95%          1.04%
clk_core mean arrival, SS / TT / FF           276.3 / 206.6  272.8 / 203.8  272.8 / 203.8
                                              / 168.1 ps     / 165.8 ps     / 165.8 ps
placed cells, spares among them               106,490        105,275        105,275
                                              (1,125)        (1,125)        (1,125)
stand-alone SDC arrival, clk_core -max / -min 300.77 /       295.57 /       295.57 /
                                              154.54 ps      152.30 ps      152.30 ps
stand-alone SDC arrival, clk_pix -max / -min  112.35 /       117.00 /       117.00 /
                                              56.85 ps       58.66 ps       58.66 ps
stand-alone SDC arrival, clk_tl -max / -min   67.97 / 33.59  69.25 / 35.16  69.25 / 35.16
stand-alone SDC arrival, clk_cfg -max / -min  144.46 /       164.70 /       164.70 /
                                              77.73          88.83          88.83
============================================= ============== ============== ==============

The layout and its parasitics are the same at both grades, so the arrivals
are too. The tables below give r23's figures unless they name another run.

Speed grades
------------

From release 3.0 one layout serves two speed grades of ``clk_core``,
850 MHz (1,176 ps) and 950 MHz (1,052.6 ps), with every other clock, port and
pin as before. The chip uses the views of its grade, in its own hand-off
folder (``950`` or ``850``): the Liberty views and the stand-alone SDCs
differ by grade, while the GDS, netlist, LEF and SPEF are the same files
(in run r23 the SPEF apart from its date line, section Hand-off views).
The block does not report its grade. ``ID`` reads ``0x5052_0002`` at both,
because the register map is release 2.2's, so software takes ``f_core`` from
the router's clock configuration.

The grade shows at the register port through the registers counted in core
cycles:

=================== ============================================ ===================
register            value                                        workload, 850 to
                                                                 950 MHz
=================== ============================================ ===================
``GRANT``           rate x 64 / f_core (rate in bit/s), rounded   2048 to 1833
                    down, so that no grade paces faster than      (27.21 Gbit/s)
                    the rate
``LINE_PERIOD``     32 x floor(t_line x f_core / 32), t_line the  scales with f_core
                    shortest interval between active line starts
``FRAME_PERIOD``    1024 x floor(t_frame x f_core / 1024), 0      scales with f_core
                    until two frame starts are seen
``WAKE_CYCLES``     the wake latency in core cycles               4 at both
                                                                  (4.7 to 4.2 ns)
=================== ============================================ ===================

``LIST_INFO``'s bit rate follows from ``B_line = floor(GRANT x P_line / 64)``,
so a grant scaled by the clock can still code at another bit rate where
``P_line`` rounds differently at the two grades. For example, lines of 74
pixel cycles give ``P_line`` 128 at both grades, and a grant of 3000 at
850 MHz (2685 at 950 MHz) codes two-tile rows at 180 in place of 192.
Software that moves a block between grades must rescale ``GRANT`` and
read ``LINE_PERIOD``, ``FRAME_PERIOD`` and ``WAKE_CYCLES`` in that grade's
core cycles.

Outline and placement
---------------------

The die is 267.246 x 190.890 um with its origin at the lower left corner.
The core sits 2.16 um inside the die edge on every side, so no standard cell
of the block lies in that margin. The block is placed in N orientation or
mirrored (FN, FS, S). It must not be turned by 90 degrees, because the pins
of the west and east edges are on M4 and those of the north and south edges
on M5, each in its preferred direction. The abstract allows exactly these
orientations (``SYMMETRY X Y``).

The GDS holds the ten memories as empty cells, since the kit ships no layout
for them, so the chip's merge must supply their layouts.

Pins
----

Every signal pin is a rectangle 0.024 um wide that reaches 0.084 um into the
die from its edge. Positions are pin centres in um from the die origin, r8.

========================================= ====== ===== ===== ===================
ports                                     edge   layer pins  span (um)
========================================= ====== ===== ===== ===================
``clk_pix``, ``rst_pix_n``, ``pix_*``     west   M4    125   y 69.18 to 102.68
``clk_tl``, ``rst_tl_n``, ``tl_*``        east   M4    134   y 88.19 to 100.96
``clk_cfg``, ``rst_cfg_n``, ``cfg_*``     north  M5    80    x 201.56 to 262.24
``scan_en``, ``scan_in``, ``scan_out``    north  M5    33    x 152.03 to 260.51
``clk_core``, ``rst_core_n``              south  M5    2     x 133.16 and 134.12
``VDD``, ``VSS``                          top    M9    2     49 straps each
========================================= ====== ===== ===== ===================

The ``cfg_`` and ``scan_`` pins share the north edge and interleave between
x 201.6 and 260.5 um. The clock and reset pins sit at these places:

========== ====== ===== ==============  ============= ====== ===== ==============
pin        edge   layer position (um)   pin           edge   layer position (um)
========== ====== ===== ==============  ============= ====== ===== ==============
clk_core   south  M5    x 133.164       rst_core_n    south  M5    x 134.124
clk_pix    west   M4    y 94.332        rst_pix_n     west   M4    y 102.396
clk_tl     east   M4    y 99.228        rst_tl_n      east   M4    y 97.500
clk_cfg    north  M5    x 209.148       rst_cfg_n     north  M5    x 206.556
========== ====== ===== ==============  ============= ====== ===== ==============

``scan_en`` is at x 205.884 um on the north edge.

Layers and keep-outs
--------------------

The block routes its signals on M1 to M7. M6 and M7 carry the ``clk_core``
trunk, and M7 also the landings of the supply vias. M8 and M9 carry only the
supply mesh:

* M8 straps run east to west across the core, 1.6 um wide;
* M9 straps run south to north across the core, 1.6 um wide;
* on both layers the two nets alternate every 5.4 um, so each net repeats
  every 10.8 um.

In the abstract, M1 to M7 are blocked over the whole die except for a hole
round each signal pin, one spacing of its layer wider than the pin. The M8
and M9 straps are the shapes of the ``VDD`` and ``VSS`` pins, and nothing
else on M8 or M9 is blocked, so that the chip's grid can land on the straps.
This puts three rules on the chip:

* No chip wire may cross the block on M1 to M7.
* No chip signal may cross the block on M8 or M9 either, although the
  abstract leaves those layers open. The block was timed with no coupling
  from wires above it, so the chip must place a signal routing blockage on
  M8 and M9 over the die.
* Each pin is reached from outside the die edge, on the pin's own layer.
  The tracks in front of the pin spans must be kept free for those wires.

The block needs no placement halo of its own, because its rows stop 2.16 um
inside the die edge.

Clocks
------

Each clock enters at its own pin and drives its own tree inside the block.
The four clocks are asynchronous to each other and every crossing is
synchronized inside the block, so the chip needs no relation between them.
``clk_pix`` may stop between frames, as the *Interface specification* allows,
as early as the falling edge after the rising edge that samples a frame's last
valid cycle.

========== ============ ============ ============ ============= ============
clock      func period  shift period mean arrival mean arrival  mean arrival
                                     SS (ps)      TT (ps)       FF (ps)
========== ============ ============ ============ ============= ============
clk_core   1,176 ps or  10 ns        272.8        203.8         165.8
           1,052.6 ps
clk_pix    2,105 ps     10 ns        108.0        79.6          63.8
clk_tl     1,600 ps     10 ns        63.4         47.1          38.3
clk_cfg    5,000 ps     10 ns        153.5        116.0         95.6
========== ============ ============ ============ ============= ============

The mean arrival is the sign-off run's mean clock latency at the block's
registers (r23, the same at both grades), which the port budgets count from.
The Liberty views carry the spread of the tree as clock tree paths. At the
smallest input slew they read as follows (r23's ``func`` views at 850 MHz;
the lower end of ``clk_core`` is the memory clock pins, which lead the
registers):

========== =================== =================== ===================
clock      SS (ps)             TT (ps)             FF (ps)
========== =================== =================== ===================
clk_core   225.1 to 287.7      166.4 to 217.5      133.0 to 178.0
clk_pix    90.5 to 100.4       68.0 to 76.2        54.9 to 62.6
clk_tl     51.2 to 56.8        39.1 to 43.4        32.2 to 36.0
clk_cfg    126.7 to 139.4      99.9 to 111.5       84.2 to 94.8
========== =================== =================== ===================

Inside the block each memory clock pin has a clock gate of its own, which
passes an edge only in a cycle in which the memory is enabled and passes
every edge while ``scan_en`` is high. The gates hang on branches from the
region gates that reach the memory clock pins ahead of the registers. All
core clock pins span 54.4 ps at SS and 39.4 ps at FF in r23, within the
block's 80 ps limit, and the latest is reached at 314.8 ps at SS (limit
350 ps). This changes no port and no figure the chip times
against: the memories are internal, and the Liberty views time every path
through them.

The chip's tree must balance its own registers against these insertions,
or the ports' hold and setup margins move by the difference. The block was
signed off with every clock port driven by ``BUFx8_ASAP7_75t_R``. The views
give each clock pin its capacitance, slew limit, minimum pulse width and
minimum period.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer in its domain, so the chip may
release it at any time. The clock of the domain must run for the whole
minimum length, which the *Panel-replay compressor specification* derives in
its section Resets.

============= =================== ===============================================================
reset         minimum length      while it is asserted, and after
============= =================== ===============================================================
rst_core_n    16 clk_core cycles  Both FIFOs empty and all core state returns to reset. Every core
                                  clock gate opens, so the core runs at full clock power. The
                                  ``clk_tl`` side keeps offering its word. A packet left open is
                                  closed with one or two words of zeros and ``tl_end``, with a
                                  length that differs from its header's. After the release the
                                  core waits for a configuration transfer and a frame start, and
                                  that frame is a full update.
rst_pix_n     8 clk_pix cycles    The input FIFO empties and pixels are dropped. The core
                                  abandons the frame in progress and empties its lists. After the
                                  release the pixel side waits for a configuration transfer and
                                  a frame start, and the next frame is a full update.
rst_tl_n      8 clk_tl cycles     ``tl_valid`` falls at once and the output FIFO clears. The core
                                  empties both queues, abandons the frame in progress and empties
                                  its lists, and the next frame is a full update.
rst_cfg_n     8 clk_cfg cycles    No request is acknowledged. The registers return to their reset
                                  values and are sent to the core and the pixel side again. The
                                  first request may start in the first cycle after the release,
                                  and its acknowledge comes at most 3 cycles later than usual.
============= =================== ===============================================================

The resets may be asserted together and released in any order, each after
its own minimum length. The block then returns to its reset state as a
whole: ``tl_valid``, ``cfg_ack`` and ``cfg_irq`` are low, every register
reads its reset value and ``STATUS.list_pending`` is 0. Once all are
released the configuration reaches both sides and the first frame is a full
update. A side whose clock is stopped, such as the pixel side with
``clk_pix`` off, stays in its FIFO reset until its clock runs again, and the
other side stays in reset and treats the FIFO as empty meanwhile. The core
clock gates close 16 core cycles after the core has seen the reset, so a
reset during panel self-refresh does not keep the core clock running. A
frame that starts in the first cycles after the clock runs again may be
dropped whole (*Panel-replay compressor specification*, section Resets).

The testbench runs each reset alone in mid-traffic and all of them together,
at these minimum lengths, from a random start state (sign-off r8, testbench
check).

Port budgets
------------

Outside delays count from the mean arrival of the port's clock at the
block's registers (table above). The chip's path into an input may take the
outside share, counted from the edge at the block's registers, and its path
from an output to its capturing register gets the outside share before the
next edge. The minimum outside delay is 0 for every port. The Liberty views
carry these relations as setup and hold arcs against the clock pin, so the
chip's timing applies them without the table:

========= ============ ============= ================ =========================
ports     period (ps)  outside (ps)  inside (ps)      mode
========= ============ ============= ================ =========================
``pix_``  2,105        950           about 1,090      func
``tl_``   1,600        640           about 910        func
``cfg_``  5,000        2,750         about 2,100      func
all above 10,000       5,000         about 4,700      shift
``scan_`` 10,000       5,000         about 4,700      both, on the chain's clock
========= ============ ============= ================ =========================

*Timing constraints* derives these shares in its section Port budgets. The
block was closed with every input driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 10 fF, and each port meets a buffer inside the block
before any logic. The views carry each pin's
capacitance, slew limit and output tables, so the chip times its own drivers
and loads against them.

The address bits ``cfg_addr[1:0]`` and the write data bits
``cfg_wdata[31:16]`` are not read, so the views have no check on them.

Display engine and software
---------------------------

The block holds no frame store, so the display engine must keep to the
pixel timing rules of the *Panel-replay compressor specification* (section
Pixel format and geometry):

* Between the last kept word of a frame and the first of the next there
  must be at least 50 ns of vertical blanking. The scheduler fits the next
  list in the blanking. A selection that has not finished when the next
  frame starts leaves that frame with an empty list, and the list waits one
  frame. 10 us of blanking sufficed for the selection in every case
  searched.
  Since release 1.1 such a late frame keeps the rows that the encoders
  abandoned in the frame before it: they are sent in the list that waits.
  Release 1.0 lost them, and the panel then kept stale content in those
  tiles until they changed again.
* ``pix_valid`` may be high in every cycle, with no gap between lines.
* Software writes ``WINDOW_*`` in the blanking. The pixel side and the core
  take their configuration over separate transfers, so a change of ``W`` or
  ``H`` that reaches them on either side of one frame start makes the two
  disagree for that frame.

Before the display engine stops ``clk_pix`` for panel self-refresh, it must
see that no update is pending. ``STATUS.list_pending`` is set while a list
or a remainder waits to be coded, and its rising edge sets
``IRQ_STATUS.pending``, which drives ``cfg_irq`` when ``IRQ_ENABLE[0]`` is
set. While ``list_pending`` is set the display engine must send at least one
more frame. Where ``LIST_INFO`` reads a count of 0 while ``list_pending`` is
set, the waiting rectangles fit no budget at the present grant (below one
tile column a line period), and nothing is sent until ``GRANT`` is raised.
Since release 1.1 ``LIST_INFO`` then reads a bit rate of 0, as after every
selection that admits nothing; release 1.0 read 192 there.

From release 2.2 software can count frames by interrupt. ``IRQ_STATUS.frame``
is set once for each frame whose last row is reported, when the status
snapshot brings the new ``FRAME_COUNT`` to the register side, and drives
``cfg_irq`` while ``IRQ_ENABLE[2]`` is set. It is cleared by writing 1, and a
frame that arrives in the cycle of the clear leaves it set. A core or
register-side reset may set it once, as the interface specification states.
``ID`` reads ``0x5052_0002`` in releases 2.2 and 3.0 and ``0x5052_0001`` in
release 2.1, and software that uses the frame interrupt should check it first. Once it is clear and ``clk_pix`` stops, every region is idle and
the root clock gate closes. The first pixel after a wake is accepted 4 core
cycles after it is written into the empty input FIFO, against 6 allowed
(the project's wake measurement on the RTL, 48 wakes from closed gates).

Power
-----

The power figures rest on the memories' typical views and the stated macro
power, so they are estimates. They are taken at the typical corner (TT,
0.70 V) on the testbench's workload.

=================================================== ============ ============
figure (r23)                                        850 MHz      950 MHz
=================================================== ============ ============
standard cells, sustained workload window           36.68 mW     39.97 mW
macros (Liberty), sustained workload window         12.39 mW     12.39 mW
standard cells, idle (``clk_pix`` stopped)          1.64 mW      1.67 mW
macros (Liberty), idle                              1.29 mW      1.29 mW
idle-to-load standard-cell power (limit 15%)        4.46%        4.17%
whole workload, sign-off: internal and switching    34.39 mW     37.28 mW
whole workload, sign-off: leakage                   1.36 mW      1.36 mW
whole workload, sign-off: macros, Liberty and       30.13 mW     33.00 mW
stated
whole workload, sign-off: total (limit)             59.75 mW     65.51 mW
                                                    (72.0)       (80.0)
placed cells, 1,125 spares among them               105,275      105,275
=================================================== ============ ============

The window figures are the project's own power measurement on the final
netlist with the sign-off parasitics, each grade running its own workload at
its own period. The sign-off figures average the whole workload run. Release
2.2 drew 59.31 mW at 850 MHz (r17): 33.97 mW of internal and switching
power, 1.34 mW of leakage and 30.14 mW of macros. The memory clock gates keep
the memories' Liberty power low, because each memory is clocked only in the
cycles in which it is enabled.

The block's sign-off limits state a power for each macro that the supply
must carry on top of what the macros' Liberty views give, scaled with the
core clock at 950 MHz. The sign-off run adds it to both the power and the IR
drop:

======================= ======= ============ ============ ============
macro                   count   850 MHz each 950 MHz each 950 MHz, all
======================= ======= ============ ============ ============
``fakeram7_256x256``    1       5 mW         5.59 mW      5.59 mW
``fakeram_256x128``     5       3 mW         3.36 mW      16.80 mW
``fakeregfile_64x64``   4       1 mW         1.12 mW      4.48 mW
all macros              10      24 mW (all)               26.87 mW
======================= ======= ============ ============ ============

Supply
------

The block has one supply, ``VDD`` and ``VSS``, with no power switch. Both
nets are pins on M9 straps 1.6 um wide on a pitch of 5.4 um, the two nets
interleaved 2.7 um apart.

We assume that each net's bumps stand on a 50 um square grid over the
block, in rows 25 um above the core's lower edge and every 50 um after, with
``VDD`` from 12.5 um east of the core's west edge and ``VSS`` 25 um east of
each ``VDD`` bump, so that the two nets alternate along every row. Each bump
feeds the nearest M9 strap of its net at one point, 24 points on ``VDD`` and
20 on ``VSS``, listed in the sign-off configuration's generated feed-point
file. The chip's grid must land on every listed point with vias that cover
the strap's 1.6 um width over at least 1.6 um of its length, each able to
carry 10.2 mA, the most that one point carried in run r5 (121 mA a rail in
all).

The drop was taken with ideal sources at those points at 0.70 V, with the
power of the whole workload (stated macro power included) drawn by each
instance at its place, and the block takes the whole limit of 3% a rail on
its own grid.

The chip's grid and bump drop up to the feed points comes on top, so the
chip must budget it apart and keep its bumps where the points stand.

============ ======================= ======================= ========
rail         worst drop, 850 MHz     worst drop, 950 MHz     limit
============ ======================= ======================= ========
``VDD``      0.78% (5.5 mV)          0.86% (6.0 mV)          3%
``VSS``      0.95% (6.7 mV)          1.04% (7.3 mV)          3%
============ ======================= ======================= ========

At 950 MHz the worst points lie at clock buffers, at (139.6, 173.6) um on
``VDD`` and (71.2, 30.2) um on ``VSS`` (r23). Release 2.2 dropped 0.87% and
0.86% at 850 MHz (r17). In release 1.x (run r5) the drop was 1.59% and 1.68%,
at the register files themselves, which now draw far less because their
clocks run only on access.

Scan
----

The block has 16 scan chains of scan flops (``SDFHx1``), stitched by domain.
Each chain's ``scan_in`` and ``scan_out`` bit has the chain's number.

======= ========== ============== ========
chains  clock      flops a chain  run
======= ========== ============== ========
0 to 11 clk_core   1,551          r23
12      clk_pix    557            r23
13      clk_pix    556            r23
14      clk_tl     144            r23
15      clk_cfg    328            r23
======= ========== ============== ========

Shift runs with these conditions:

* ``scan_en`` high opens every clock gate through its test enable, the
  memories' gates included, and selects the scan inputs;
* the tester's 10 ns clock drives all four clock ports, each chain on its
  own clock, so the longest chain loads in 1,551 cycles (15.51 us);
* every reset is held inactive;
* ``scan_en`` must settle before the first shift edge and hold while the
  chains shift, because no view checks it (it is held by case analysis in
  both modes).

The scan flop gives only QN, so every stage inverts the data, and a chain of
odd length (1,551, 557) returns its input inverted. In functional mode
``scan_en`` must be held low. The project's scan shift simulation passes
all 16 chains of the final netlist at these lengths (r23, the same in both
layouts). No chain holds a
spare flop. The frame interrupt's two flops (``irq_status[2]`` and
``irq_enable[2]``) are on chain 15 from release 3.0, which therefore holds
two flops more than in release 2.2, where they were spares off the chains.

Spare cells
-----------

From release 2.1 the layout carries spare cells for fixes in metal only, in
45 clusters (plan, Spare cells). Each cluster holds one kit of 22 logic cells
and, from release 3.0, three tie-low cells, so that no tie cell drives more
than 16 inputs (release 2.1's one tie cell a cluster drove 46). That makes
1,125 spare cells, 990 of them logic. Each cluster lies within reach of its
region's logic:

=========== ======== ===== ============== ============= ===== ===== ========== ====
region      clusters dff   NAND2, NOR2,   AOI21, OAI21, AO22  XOR2  INV, BUF,  tie
                           AND2, OR2      NAND3, NOR3               TIEHI
=========== ======== ===== ============== ============= ===== ===== ========== ====
input       6        12    48             24            12    6     30         18
registers   2        4     16             8             4     2     10         6
scheduler   6        12    48             24            12    6     30         18
encoder 0   13       26    104            52            26    13    65         39
encoder 1   14       28    112            56            28    14    70         42
rate        4        8     32             16            8     4     20         12
all         45       90    360            180           90    45    225        135
=========== ======== ===== ============== ============= ===== ===== ========== ====

Every spare input is tied low by one of its cluster's ``TIELOx1`` cells and
every output is open, so the spares draw only leakage and add no path to the
views. A spare flop's clock is tied too, so it is no register of any tree
and none of the 16 chains holds one. Names follow
``spare_<region>_<NN>_<kind>_<copy>``, and the tie cells
``spare_<region>_<NN>_tie``, ``_tie_1`` and ``_tie_2``. A spare that an ECO
uses keeps its name and is listed as used. Release 3.0 uses none: the frame
interrupt that release 2.2 built from 16 spares is RTL logic now. The spares
change nothing at the pins, in the abstract or in the port budgets.

Portrait outline
----------------

The second tunnel's compressor is the portrait layout, release 3.0's outline
turned by 90 degrees. Function, registers, ``ID`` (``0x5052_0002``), clocks,
modes, resets, port budgets and the pin names are the landscape layout's, from
the same RTL, so software
cannot tell the two compressors apart by ``ID``: it knows each instance by
its address on the configuration bus. Everything in the sections above holds
for the portrait layout except what this section gives. Its views are in
``build/handoff/portrait_950`` and ``build/handoff/portrait_850`` (``make
handoff``), named ``replay_compressor`` as the landscape's are, since the
module is the same. The chip must keep the two layouts' views apart, for
example by the folder, because the files have the same names and different
contents.

The die is 190.890 um wide and 267.246 um tall with its origin at the lower
left corner. The core sits 2.160 um inside the die on the west, east and
south and 2.376 um on the north. The block is placed in N orientation or
mirrored (FN, FS, S), and never turned by 90 degrees, for the same reason as
the landscape layout. Layers and keep-outs are those of the section above:
signals on M1 to M7, M1 to M7 blocked over the die except round the pins,
M8 and M9 carrying only the supply mesh, and a signal routing blockage on M8
and M9 over the die at the chip.

Every interface keeps its edge and its pin order along the edge, and every
pin keeps its layer and size:

========================================= ====== ===== ===== ===================
ports                                     edge   layer pins  span (um)
========================================= ====== ===== ===== ===================
``clk_pix``, ``rst_pix_n``, ``pix_*``     west   M4    125   y 117.18 to 150.68
``clk_tl``, ``rst_tl_n``, ``tl_*``        east   M4    134   y 88.19 to 100.96
``clk_cfg``, ``rst_cfg_n``, ``cfg_*``     north  M5    80    x 80.60 to 131.34
``scan_en``, ``scan_in``, ``scan_out``    north  M5    33    x 40.04 to 129.61
``clk_core``, ``rst_core_n``              south  M5    2     x 95.00 and 95.96
``VDD``, ``VSS``                          top    M9    2     the M9 straps
========================================= ====== ===== ===== ===================

========== ====== ===== ==============  ============= ====== ===== ==============
pin        edge   layer position (um)   pin           edge   layer position (um)
========== ====== ===== ==============  ============= ====== ===== ==============
clk_core   south  M5    x 95.004        rst_core_n    south  M5    x 95.964
clk_pix    west   M4    y 142.332       rst_pix_n     west   M4    y 150.396
clk_tl     east   M4    y 99.228        rst_tl_n      east   M4    y 97.500
clk_cfg    north  M5    x 87.228        rst_cfg_n     north  M5    x 84.732
========== ====== ===== ==============  ============= ====== ===== ==============

``scan_en`` is at x 84.108 um on the north edge. The ``pix_`` pins keep
release 3.0's spacing, 48 um further north. The ``tl_`` pins keep release
3.0's places along the edge, just above the rate buffer. The north edge holds
the ``cfg_`` and ``scan_`` pins in release 3.0's order over 91.3 um in place
of 110.2 um, between the signature memory and encoder 0's line buffers, with
every gap at least two M5 tracks (0.096 um). The positions are those of the
pin list ``flow/pins_portrait.tcl``, which ``make check-pins OUTLINE=portrait``
holds the layout to.

Feed points
~~~~~~~~~~~

The bump grid of the section Supply is laid again over the portrait core:
rows 25 um above the core's lower edge and every 50 um after, ``VDD`` from
12.5 um east of the core's west edge and ``VSS`` 25 um east of each ``VDD``
bump. That gives 20 ``VDD`` and 15 ``VSS`` points (24 and 20 in the landscape
layout), listed in ``signoff/replay_compressor_portrait.power.toml``. The
currents at 950 MHz, from the sign-off's drop analysis at the workload
(``scripts/feed_currents.py``, run r23):

Currents in mA, at the feed point in um from the die origin, M9 strap
centres in x:

======== ========== ========== ========== ========== ========== ========== ==========
y (um)   VDD 16.7   VDD 65.3   VDD 113.9  VDD 162.5  VSS 41.0   VSS 89.6   VSS 138.2
======== ========== ========== ========== ========== ========== ========== ==========
27.2     2.46       4.69       6.55       4.90       3.95       5.15       5.96
77.2     3.79       5.69       5.88       6.27       6.34       7.13       8.20
127.2    2.45       2.56       2.61       2.86       5.13       2.12       6.08
177.2    4.42       4.77       5.49       5.67       7.74       3.72       9.92
227.2    5.09       4.81       6.07       6.65       4.96       4.88       6.56
======== ========== ========== ========== ========== ========== ========== ==========

The points carry 93.7 mA on ``VDD`` and 87.9 mA on ``VSS`` in all, of the
93.7 mA that the workload draws at 950 MHz (65.57 mW at 0.70 V). The script
takes each point's current as that of the mesh segments leaving its 1.6 um
feed square, and on ``VSS`` that misses some of the current, so the figures
are estimates. The largest are 6.65 mA on ``VDD`` and 9.92 mA on ``VSS``, at
(162.5, 227.2) and (138.2, 177.2) um, under the 10.2 mA that each landing
must carry (section Supply). The ``VSS`` points carry more than in the
landscape layout because there are fewer of them. The drop on the block's
own grid is 1.13% on ``VDD`` and 1.43% on ``VSS`` at 950 MHz, and 1.02% and
1.29% at 850 MHz (r23), both worst at a clock buffer at (131.4, 251.4) um.

Clocks and timing views
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, periods and modes are those of the section Clocks. The
portrait layout's own tree gives these arrivals (r23, the same at both
grades, since one layout and one extraction serve both):

========== ============ ============ ============ ========================
clock      mean arrival mean arrival mean arrival stand-alone SDC arrival
           SS (ps)      TT (ps)      FF (ps)      -max / -min (ps)
========== ============ ============ ============ ========================
clk_core   275.7        206.7        168.7        300.15 / 155.34
clk_pix    108.7        79.7         63.9         118.23 / 58.83
clk_tl     60.1         44.9         36.6         65.66 / 33.53
clk_cfg    123.1        92.4         75.6         132.68 / 69.95
========== ============ ============ ============ ========================

All core clock pins span 50.9 ps at SS and 42.9 ps at FF, and the latest is reached at 308.3 ps at
SS (own trunk report on the sign-off parasitics). Each grade has its own
Liberty views and stand-alone SDCs in its folder (``portrait_950`` or
``portrait_850``), made at that grade's period from the portrait layout's
parasitics. The GDS, netlist, LEF and SPEF are the same files in both
folders. Every hand-off report passed at both grades (records "Run r23:
hand-off reports of the portrait layout at 950 MHz" and "at 850 MHz").

Constraints outside the Liberty views
-------------------------------------

A Liberty view carries arcs and checks at the ports, not the exceptions and
settings behind them. The chip must apply these itself:

* Reset bounds. The views give each reset a setup check against every clock
  that captures it (``rst_core_n`` against ``clk_core``, ``clk_pix`` and
  ``clk_tl``, ``rst_pix_n`` against ``clk_pix`` and ``clk_core``,
  ``rst_tl_n`` against ``clk_tl`` and ``clk_core``, ``rst_cfg_n`` against
  ``clk_cfg``) and no hold check. The block's own sign-off bounds each of
  these paths at the period of the faster of the reset's own clock and the
  capturing clock, with clock latency ignored and no removal check. The chip
  bounds the path from its reset driver to the port the same way and sets no
  hold check on it.
* Crossing bounds. The bounds and the missing hold checks between the four
  clocks lie wholly inside the block. The chip needs none of them, but must
  not time a path between two of the block's clocks.
* Modes. The ``func`` views assume ``scan_en`` at 0, and the ``shift`` views
  ``scan_en`` and every reset at 1. The chip holds the same values by case
  analysis in each mode and times each mode with its own views.
* Derates and uncertainty. The arcs of the views carry no derate and no
  clock uncertainty. The block was signed off with 5% early and late derate
  on cells and nets, 10% on the memories' delays and checks, 3% of each
  period as setup uncertainty and 8 ps as hold uncertainty. The chip applies
  its own derates and uncertainty to the block's arcs.

*Timing constraints* gives each of these with the command that the chip's
SDC needs, in its section Constraints outside the timing views.

Hand-off views
--------------

The views and reports are built from one final layout and the sign-off runs
of both grades on it by::

    make handoff

which writes one folder for each grade, ``build/handoff/950`` and
``build/handoff/850``. ``HANDOFF_LAYOUT`` defaults to the layout of the build
and ``HANDOFF_SPEF_DIR`` to the parasitics of its 950 MHz sign-off run, which
are the 850 MHz run's too. The GDS, netlist and DEF are taken from the folder
of ``HANDOFF_LAYOUT``, and the target reads the layout as it stands and never
rebuilds it. The GDS, netlist, LEF and SPEF are the same files in both
folders. The stand-alone SDCs and the Liberty views are made at the folder's
grade, and so is the power report, with the 950 MHz cases at 950 MHz. The
wake report is made at 850 MHz only, where the locked wake testbench runs.
Each folder holds:

======================================= ============================================
file                                    contents
======================================= ============================================
``replay_compressor.gds``               the final layout, merged with the cells'
                                        layouts, the memories as empty cells
``replay_compressor.v``                 the final netlist, flat, without fill and
                                        tap cells
``replay_compressor.lef``               the abstract: pins, obstructions on M1 to
                                        M7, the supply straps as pins
``replay_compressor_MODE.sdc``          the stand-alone constraints of ``func`` and
                                        of ``shift``
``replay_compressor_CORNER.spef``       the sign-off run's parasitics
``replay_compressor_MODE_CORNER.lib``   the timing view of each mode at SS, TT and
                                        FF
``SHA256SUMS``                          the digest of every view
``reports/``                            the checks and figures below
======================================= ============================================

How the views are made:

* The SDC of each mode is written by the generator of the constraints
  (``scripts/standalone_sdc.tcl``) and reads no other file. The target stops
  with a plain message while that generator is missing.
* Each Liberty view is written in a session that loads only its own corner.
  With several corners loaded, the fast view took the slow clock-to-output
  and would hide hold misses at the chip.
* The Liberty views are timed from the stand-alone SDC without its
  ``set_driving_cell`` lines, because the model would otherwise count the
  clock port's driver into every arc.
* The extraction rules hold one model, so the three SPEF files are the same.
* The abstract is written from the layout database, since the place-and-route
  tool's own abstract blocked the pins of M4 and M5 and every layer above.

The views check (``reports/views.rpt``) reads every view. It compares the
abstract's size and pins with the DEF and the netlist, and wants each of M1
to M7 blocked over the die without touching a pin and the supply pins on M8
and M9. It wants each Liberty view at its corner's operating point, with
every port bit, and every clock-to-output arc slower at SS than at TT and at
TT than at FF by at least 5%. It wants SDC files that read no other file and
whose views have the four clock ports as clocks, a sign-off run that read
this DEF and GDS, and no view that names a path on the build machine.
``make test-handoff-check`` shows the check failing on a hand-off whose
abstract lacks the M3 obstruction and covers the M4 pins, whose FF view in
``func`` is the SS one, and whose netlist and ``func`` SDC name files on the
build machine.

The other reports are the project's own figures on the final layout, with
the sign-off parasitics where they need wires:

======================= ===================================================== ====== ======
report                  figure                                                 r23,   r23,
                                                                               850    950
======================= ===================================================== ====== ======
``trunk.rpt``           root and region gate arrivals, insertion and skew of  pass   pass
                        each region and of all regions together (SS and FF)
``power.rpt``           idle-to-load standard-cell power on the grade's       pass   pass
                        workload (TT)
``wake.rpt``            wake latency from the input FIFO (850 MHz only)       pass   \-
``scan.rpt``            shift through every chain of the final netlist        pass   pass
``design_figures.rpt``  outline, SLVT share, core flops behind the root gate  pass   pass
                        (99.44%), spare cells by region and kind
``signoff.rpt``         the sign-off run's checks, failures and main figures  PASS   PASS
======================= ===================================================== ====== ======

The 850 MHz folders of run r23 were made with ``HANDOFF_SPEF_DIR`` set to
the 850 MHz sign-off run's parasitics. They are the 950 MHz run's extraction
of the same layout and differ from it only in the SPEF's date line.

After the final run, ``make handoff-excerpts RUN=NAME GRADE=950`` (and
``GRADE=850``) writes short excerpts of one grade's reports to the runs
folder for the run's record.
