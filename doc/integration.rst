Chip integration notes
======================

``replay_compressor`` is hardened as one flat ASAP7 block with ten SRAM
macros, and the chip places it as a hard macro. These notes give what the
chip needs to place, supply, clock, time and test it, and how the hand-off
views are built from the final layout. The ports and their protocol are in
the interface specification, the timing budgets in the timing constraints
note.

Outline and pins
----------------

The die is 267.246 x 190.890 um with its origin at the lower left corner.
The core sits 2.16 um inside the die edge on every side. Signal pins lie on
the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. Each pin is 0.024 um wide and reaches 0.084 um into the die.

========================================= ====== ===== ===== ===================
ports                                     edge   layer pins  span (um)
========================================= ====== ===== ===== ===================
``clk_pix``, ``rst_pix_n``, ``pix_*``     west   M4    125   y 55.5 to 102.7
``clk_tl``, ``rst_tl_n``, ``tl_*``        east   M4    134   y 88.2 to 101.0
``clk_cfg``, ``rst_cfg_n``, ``cfg_*``     north  M5    80    x 183.9 to 262.2
``scan_en``, ``scan_in``, ``scan_out``    north  M5    33    x 152.0 to 260.5
``clk_core``, ``rst_core_n``              south  M5    2     x 133.2 and 134.1
``VDD``, ``VSS``                          top    M9    2     49 straps each
========================================= ====== ===== ===== ===================

The abstract blocks every layer that the block uses, M1 to M9, over the whole
die except the pin shapes. The chip must therefore route no signal across
the block, and it reaches each pin from outside the die edge on the pin's own
layer.

Clocks
------

Each clock enters at its own pin and drives its own tree inside the block.
The insertion delays below are the clock tree paths of the Liberty views, at the
smallest input slew, and are what the chip's clock tree must balance
against.

========== ============ ============== ====== ============== ==============
clock      func period  shift period   edge   insertion SS   insertion FF
========== ============ ============== ====== ============== ==============
clk_core   1,176 ps     10 ns          south  269 to 307 ps  162 to 197 ps
clk_pix    2,105 ps     10 ns          west   99 to 110 ps   61 to 71 ps
clk_tl     1,600 ps     10 ns          east   52 to 59 ps    33 to 38 ps
clk_cfg    5,000 ps     10 ns          north  116 to 126 ps  75 to 85 ps
========== ============ ============== ====== ============== ==============

``clk_pix`` may stop between frames, as the interface specification allows.
The four clocks are asynchronous to each other. Every crossing is
synchronized inside the block, so the chip needs no relation between them.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop synchronizer in its domain, so the chip may
release it at any time. The minimum lengths come from the specification,
section Resets:

============= ===================
reset         minimum length
============= ===================
rst_core_n    16 clk_core cycles
rst_pix_n     8 clk_pix cycles
rst_tl_n      8 clk_tl cycles
rst_cfg_n     8 clk_cfg cycles
============= ===================

The clock of the domain must run for the whole length. In the views each
reset carries a setup check against every clock that captures it and no hold
check.

Port budgets
------------

Outside delays count from the mean arrival of the port's clock at the block's
registers. The chip must deliver each input, and take each output, within
the outside share below (timing constraints note, section Port budgets):

========= ============ ============= ================
ports     period (ps)  outside (ps)  inside (ps)
========= ============ ============= ================
``pix_``  2,105        950           about 1,090
``tl_``   1,600        640           about 910
``cfg_``  5,000        2,750         about 2,100
``scan_`` 10,000       5,000 (shift) about 4,700
========= ============ ============= ================

The block was closed with every input driven by ``BUFx4_ASAP7_75t_R``, every
clock by ``BUFx8_ASAP7_75t_R`` and every output loaded with 10 fF. Each port
meets a buffer inside the block before any logic. The views carry the
block's own input capacitance and output tables, so the chip times its own
drivers and loads against them.

The address bits ``cfg_addr[1:0]`` and the write data bits
``cfg_wdata[31:16]`` are not read, so the views have no check on them.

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

The static IR drop limit is 3% of the supply a rail, and the block takes the
whole of it on its own grid with ideal sources at these points. The chip's
own grid and bump drop up to the feed points comes on top, so the chip must
budget that drop separately and keep the feed points where they are listed.

Scan
----

The block has 16 scan chains of scan flops (``SDFHx1``), stitched by domain.
``scan_en`` high opens every clock gate through its test enable and selects
the scan inputs. Shift runs at 10 ns on all four clock ports, each chain on
its own clock, with every reset held inactive.

======= ========== ==============
chains  clock      flops a chain
======= ========== ==============
0 to 11 clk_core   1,523 or 1,524
12, 13  clk_pix    616
14      clk_tl     144
15      clk_cfg    326
======= ========== ==============

The scan flop gives only QN, so every stage inverts the shifted data. Each
chain's ``scan_in`` and ``scan_out`` bit has the same number as the chain.
``scan_en`` is held by case analysis in both modes, so no view checks it. It
must be settled before the first shift edge and held while the chains shift.

Hand-off views
--------------

The views are built from the final layout into ``build/handoff`` by::

    make handoff

``HANDOFF_DIR`` names another folder. With
``HANDOFF_SPEF_DIR=build/signoff/replay_compressor/parasitics`` the timing
views take the sign-off run's parasitics in place of an extraction of their
own. The target reads the final layout as it stands and never rebuilds it.

======================================= ============================================
file                                    contents
======================================= ============================================
``replay_compressor.gds``               the final layout
``replay_compressor.v``                 the final netlist, flat, without fill and
                                        tap cells
``replay_compressor.lef``               the abstract, with pins and obstructions
``replay_compressor.sdc``               the block's constraints for both modes
``replay_compressor_CORNER.spef``       parasitics of the routed wires
``replay_compressor_func_CORNER.lib``   Liberty view in ``func`` mode
``replay_compressor_shift_CORNER.lib``  Liberty view in ``shift`` mode
``README.txt``                          a note on the modes of the SDC
======================================= ============================================

CORNER is SS, TT or FF. The SDC sources the
sign-off helper that finds the mean clock arrival (``/opt/signoff/sdc.tcl``),
and ``SIGNOFF_MODE``, as a Tcl or environment variable, selects ``func`` (the
default) or ``shift``.

How the views are made:

* Each Liberty view is written in a session that loads only its own corner.
  With several corners loaded, the fast view took the slow clock-to-output
  and would hide hold misses at the chip.
* The views are timed from a copy of the SDC without its
  ``set_driving_cell`` lines, because the model would otherwise count the
  clock port's driver into every arc.
* Path exceptions with ``-through`` or ``-to`` are left out of the models.
  Of those at the ports only the reset bounds are affected, so the chip times
  each reset as an ordinary input of every clock that captures it, where the
  block's own sign-off bounds it by the faster clock's period.
* The extraction rules hold one model, so the three SPEF files hold the same
  wires. The sign-off extraction read about 8% less total capacitance than
  ours, so views made with ``HANDOFF_SPEF_DIR`` match the sign-off timing
  more closely.
* The GDS holds the ten memories as empty cells, since the kit ships no
  layout for them. The chip's merge must supply them.
