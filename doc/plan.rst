Implementation plan
===================

We harden ``replay_compressor`` as one flat level in ASAP7. Release 3.0 has
one layout for two speed grades of ``clk_core``, 850 MHz and 950 MHz, built
against the faster (section Speed grade 950 MHz). This note fixes the units, the signals between them, the memories, the clocks and
the floorplan. The behaviour is in the specification and the ports in the
interface specification.

Units
-----

============== ================== ============= =====================================================
instance       module             clock         job
============== ================== ============= =====================================================
u_clocking     core_clocking      clk_core      root gate, five region gates, always-on branch, wake
                                                counter, core reset synchronizer, configuration
                                                request synchronizer
u_registers    register_port      clk_cfg       register file, request and acknowledge, interrupt,
                                                configuration and status handshakes
u_input        pixel_input        clk_pix,      position counters, window drop, input FIFO with its
                                  aon, input    reset handshake, read register and one copy for each
                                                consumer, line and frame period measurement
u_signature    tile_signature     input         two CRC-32 engines, open-tile CRCs, 256x256 memory,
                                                compare and write-back, row reports
u_scheduler    update_scheduler   scheduler     core copy of the configuration, building list,
                                                redo, selection, active list, status snapshot
u_encoder_0/1  slice_encoder      encoder_0/1   group former, predictor, quantizer, color cache,
                                                rate control, packer, line buffers
u_rate         rate_buffer        rate, aon,    two slice queues in one 256x128, pacer, packet
                                  clk_tl        builder, output FIFO, transport output register
============== ================== ============= =====================================================

Wrappers, each one module: ``clock_gate`` (ICGx1), ``sync_flop`` (two-flop
synchronizer), ``reset_sync``, ``reset_catcher`` (FIFO reset catcher),
``sram_256x256``, ``sram_256x128`` and ``regfile_64x64``. Kit cells and
macros appear only inside them.

Signals between units
---------------------

Every signal between units leaves a register, except the gated clocks and
the combinational FIFO-empty compare into the root enable. Levels that cross
clock domains are synchronized by the receiver.

============================== ======== ============ ==============================================
signal                         width    from         meaning
============================== ======== ============ ==============================================
core_reset                     1        u_clocking   synchronized core reset, active high
core_config_request            1        u_registers  level, configuration held while high (clk_cfg)
core_config_data               41       u_registers  [10:0] W, [23:11] H, [39:24] GRANT,
                                                     [40] full_update request
core_config_request_synced     1        u_clocking   the request through an always-on synchronizer
core_config_ack                1        u_scheduler  level, raised once the data is taken, dropped
                                                     after the request falls (core)
core_needs_config              1        u_scheduler  level, high from a core reset until the first
                                                     transfer completes (core)
pix_config_request, _data      1, 48    u_registers  [10:0] WINDOW_X, [21:11] W, [34:22] WINDOW_Y,
                                                     [47:35] H
pix_config_ack                 1        u_input      as the core's (clk_pix)
pix_needs_config               1        u_input      as the core's (clk_pix)
status_request, status_data    1, 106   u_scheduler  snapshot, held while the request is high:
                                                     [0] list_pending, [1] core_configured,
                                                     [2] pending rose, [3] abandon event,
                                                     [19:4] LINE_PERIOD, [45:20] FRAME_PERIOD,
                                                     [61:46] ABANDON_COUNT, [65:62] rectangles,
                                                     [73:66] bit rate, [81:74] list number,
                                                     [89:82] WAKE_CYCLES, [105:90] FRAME_COUNT
status_ack                     1        u_registers  level (clk_cfg)
word_valid_*, word_*           1, var   u_input      FIFO word copies: signature gets all 122 bits,
                                                     encoder h gets {sof, sol, its 60 pixel bits}
fifo_not_empty                 1        u_input      always-on compare of the synchronized write
                                                     pointer with the read pointer
wake_seen                      1        u_input      pulse: the synchronized write pointer moved
                                                     while the FIFO was empty
first_read                     1        u_input      pulse: a word was read
pix_reset_seen                 1        u_input      level: the input FIFO's core-side catcher is set
tl_reset_seen                  1        u_rate       level: the output FIFO's core-side catcher is set
line_period                    16       u_input      ``P_line`` of the frame in progress, core cycles
frame_period, _valid           26, 1    u_input      ``P_frame`` and whether it is known
frame_start_read               1        u_input      pulse: a word with ``sof`` was read
window_width, window_height    11, 13   u_scheduler  core copy of W and H
row_valid, row_index, row_mask 1, 6, 30 u_signature  a tile row's report (pulse)
frame_done                     1        u_signature  pulse after the last row's report
full_update                    1        u_scheduler  level: the signature unit is to report every
                                                     tile of the next frame dirty
frame_abort                    1        u_scheduler  level: drop the frame in progress until the
                                                     next ``sof``
list_rects                     184      u_scheduler  active list, rectangle k in bits 23k+22 .. 23k:
                                                     [22] valid, [21:17] c0, [16:12] c1, [11:6] r0,
                                                     [5:0] r1; the encoders see the valid bits
                                                     cleared during a late frame (release 1.1)
list_rate, list_number         8, 8     u_scheduler  active list's bit rate and number
list_grant                     16       u_scheduler  the grant the active list was fitted to
queue_valid_h, _data_h, _tag_h 1,128,3  u_encoder_h  a word for queue h, tags [0] descriptor,
                                                     [1] line end, [2] abandoned
queue_credit_h                 1        u_rate       pulse: one entry of queue h was freed
queue_flush                    1        u_rate       pulse: both queues emptied (transport reset);
                                                     encoders reload their credits
abandon_valid_h, abandon_row_h 1, 6     u_encoder_h  pulse: tile row abandoned
\*_busy                        1        each unit    registered: the region has work
wake_cycles                    8        u_clocking   largest wake latency seen
============================== ======== ============ ==============================================

The active list changes in the cycle after ``frame_start_read``, or, at a
late frame start, keeps the ended frame's list for the redo while the
encoders see its valid bits cleared. Encoders read it at the first line of
each tile row, at least two cycles after the ``sof`` word reaches them.

Queue credits. Each encoder starts with 127 credits for normal words, keeps
one more for the abandon word, spends one for each word it sends and gets
one back with each ``queue_credit`` pulse. ``queue_flush`` resets the count.

Memories
--------

======================== ================= ===== ==========================================
use                      macro             count organization
======================== ================= ===== ==========================================
tile CRCs                fakeram7_256x256  1     256 words of 8 CRCs
line buffers             fakeram_256x128   4     2 an encoder, even and odd words, 4 pixels
                                                 a word in bits 119:0
color caches             fakeregfile_64x64 4     2 identical copies an encoder, entry e in
                                                 word e[6:1], bits 32*e[0]+29 .. 32*e[0],
                                                 written with a mask; the 128 valid bits
                                                 are flops, cleared in one cycle
rate buffer              fakeram_256x128   1     128 words a queue
======================== ================= ===== ==========================================

Each macro's read data is registered beside it, and its address, data and
enables leave a register one cycle before the access. The register file
model in ``models/`` has the macro's real ports (the kit's model does not).
The fakeram models write a whole word; the kit's model ORs it into the old
one, which ours does not.

Size and encoder count
----------------------

We planned the block at about 50,000 cells and set ``ENCODER_COUNT`` from
the first synthesis: two encoders, unless one brought the count nearer
50,000. That synthesis (run r1, commit b53c6b0) counted 90,284 cells:

=============== =======
unit            cells
=============== =======
u_encoder_0      27,857
u_encoder_1      28,424
u_scheduler      12,351
u_rate            7,727
u_signature       6,948
u_input           5,661
u_registers       1,157
u_clocking          137
top                  22
total            90,284
=============== =======

Taking one encoder away gives about 62,000, but a single encoder would not
be the present one alone. Both halves of a line arrive together, two pixels
of each in every FIFO word, and the block holds no frame store, so one
datapath would have to code the segments of both halves in turn, group by
group, with a slice context for each half. From the RTL of the slice
encoder:

* one per context, so doubled: the input buffer (16 pairs, 992 flops), the
  group former's line, row and segment state with its pixel window and the
  four words of the line above (about 900 flops), the cache's 128 valid bits
  and write history, the fullness and quantizers of the rate control, the
  left neighbour, the packer's descriptor queue and partial word (about 380
  flops), the line buffer's word assembly, and the queue credits and abandon
  state;
* shared behind a context select: the nine component predictors with their
  plane terms, the cache compare, the size logic, the packer's code builder
  and shifter, and the pipeline registers between them, which would carry
  the context;
* memories, as specified above: each half still needs its own line above (up
  to 1,920 pixels, one pair of line buffers) and its own 128-entry cache (two
  register-file copies), so all ten macros stay and are addressed by context
  instead of by encoder.

That is about 2,700 flops more than one encoder holds now, or about 9,000
cells with the selection, at the three cells a register seen in r1. We
estimate a one-encoder block at about 71,000 cells. This figure is read from
the RTL and was not synthesized.

The encoder takes one group of three pixels every two core cycles. The left
neighbour of a group is the reconstruction of the group before it, cache
copy 0 reads two entries for each group, and the packer appends a group's
header and its tail in two cycles through one shifter. At 1.5 pixels a cycle
and 850 MHz an encoder codes 1,275 Mpixel/s, however many contexts it
serves, which agrees with the throughput stated in the specification
(Panel-replay compressor specification, Throughput). The workload delivers
four pixels in every ``clk_pix`` cycle at 475 MHz, 1,900 Mpixel/s, which is
the locked goal of the sign-off limits. One encoder would code at most 1,275
Mpixel/s of it, two thirds. Filling the free cycle with the other context
would need a second cache read path and a second packer shifter, which is
most of a second encoder.

We keep two encoders, because the throughput goal needs them, although the
size rule alone would have picked one. The planned size is corrected to the
first synthesis, about 90,000 cells, within the 100,000 of the sign-off
limits. The layouts count more (108,143 cells in r4) with their buffers,
clock trees and taps.

The generate block of the top built encoders only for ``ENCODER_COUNT`` = 2,
and a design review found that every other value elaborated a block without
encoders. After the RTL freeze at commit 9b18a42 the top therefore gained a
check that stops elaboration at any other value with the message
"ENCODER_COUNT is 1, but the RTL builds only 2 encoders" (for the value 1).
``make test-encoder-count`` shows the value 1 refused in synthesis, in Yosys
with read_slang, in Verilator and in the simulator, and 2 accepted. The
two-encoder design is unchanged. A synthesis of the RTL of commit 3e564cd
gave a netlist identical, byte for byte, to r4's synthesized netlist. We
proved r4's final netlist, with its scan chains and ``scan_en`` held at 0,
equivalent to that RTL, and the sign-off command's design and testbench
checks passed on it (18 of 18 testbench items, 1,900.2 Mpixel/s). Its lock
check had nothing to compare there, and its other checks were not run on the
change.

A second change after the freeze went into the scheduler, because the
overrun case of the testbench run ``grant_change`` failed. A frame that
starts during a late selection codes nothing, but its own end-of-frame
selection then dropped the waiting list, so the frame after it sent nothing
either. The end of such a frame now starts no selection while the list waits
(Panel-replay compressor specification, Scheduler, late frame).
Synthesis of commit d91b915 against its parent 7e37e6f, with the same
settings and four threads:

=============== ======== ========
unit            7e37e6f  d91b915
=============== ======== ========
u_encoder_0      27,749   27,742
u_encoder_1      28,464   28,246
u_scheduler      12,418   12,416
u_rate            7,724    7,697
u_signature       6,985    6,962
u_input           5,678    5,672
u_registers       1,161    1,166
u_clocking          146      138
top                  22       22
total            90,347   90,061
=============== ======== ========

Every unit holds the same registers in both (20,048 in all). Only the
scheduler's RTL changed, and the other units differ in the mapping and Vt
choice of unchanged logic, which the synthesis re-times as a whole.

ECO 1 (release 1.1)
-------------------

Release 1.0 lost the rows that the encoders abandoned in a frame when the
next frame started during the redo, and reported a bit rate of 192 after a
selection that admitted nothing (Panel-replay compressor specification,
Scheduler, late frame and "A building list that no budget fits"). Both were
mended as a functional ECO on release 1.0's routed database, so the outline,
pins, placement and clock tree of the release stayed as they were. At
release 1.1 (commit c8e6e1e) the RTL under ``rtl/`` was frozen, and
``eco/eco1_rtl.patch`` changed a copy of it in four files. Since then the
patched RTL is the source in ``rtl/`` and the ECO's files are gone from the
tree; this section records what the ECO did.

* ``update_scheduler``: a late frame start keeps the active list for the
  redo, and a new register ``list_silent`` hides its valid bits from the
  encoders (port ``coded_rects``), which therefore code nothing in that
  frame;
* ``scheduler_rows``: the abandoned-row record clears when the redo reads
  its last slot, or at a frame start on time, and no longer at every frame
  start; the runs of a reported row go ahead of the redo's pieces;
* ``scheduler_select``: a selection that admits nothing leaves a bit rate of
  0;
* ``replay_compressor``: the encoders take ``coded_rects``.

Synthesis of the patched copy with the same script and settings gives
90,281 cells against release 1.0's 90,177. The units move by up to 1% each,
the unchanged ones too, because synthesis builds each unit anew, so the ECO
does not take that netlist whole. ``scripts/eco_cones.py`` compares every
register input, memory input and output port of the two netlists by
simulation signatures and proofs, and finds 485 register inputs that now
compute something else (the scheduler's and, through the valid bits, the
encoders' group formers). Each gets the new netlist's cone, built from nets
of the layout that already compute the same values. ECO 1's database edits
add 441 cells and one register and sweep 330 gates that no longer drive
anything. ``u_scheduler.list_silent`` joins scan chain 5 (now 1,524 flops) and hangs on a leaf
net of the scheduler's clock gate.

The ECO's stages (``flow/eco1_*.tcl`` at c8e6e1e) placed the new cells with the
107,718 others locked, routed the 943 touched nets incrementally and
repaired setup, hold and slew on them, which added 111 buffers. Against the release
layout, ``scripts/eco_compare.py`` counts 552 cells added, 330 removed, none
moved or resized, and 559 nets rerouted. The sign-off configuration
``replay_compressor_eco1`` bounded these figures as its goals (run record
"Run r9").

Power and area (release 2.0)
----------------------------

Release 2.0 keeps release 1.1's function, outline, pins, grid and macro
places, and spends less. Run r11 split release 1.1's 84.8 mW and 108,306
cells by kind (run record "Run r11"). The memories take 54.5 mW: 24.0 mW of
stated memory power (the limits' ``power.macro_mw``), 29.1 mW that their
views charge on every clock edge (1.345 pJ a rise and a fall, with no
condition on the enable), and 1.4 mW of leakage and data pins. Each memory
clock pin sees 91% of the core's edges, but is enabled on only 0.05% (CRC
memory) to 35.5% (read port of cache copy 0) of its own edges. Of the 7,862
hold buffers, 6,193 lead to memory inputs, because the flow asked for 50 ps
of hold beyond the memories' 50 ps view at every memory clock pin.

Two changes follow from that, and their targets are the goals of the
sign-off configuration.

============================== ========== ================== ===================
figure                         release    change             release 2.0
                               1.1 (r9)                      target
============================== ========== ================== ===================
power at the workload          84.8 mW    memory clock       at most 72.0 mW
                                          gates, -24.4 mW    (85% of 84.8)
cells of the layout            108,306    hold buffers and   at most 103,000
                                          leaf buffers
============================== ========== ================== ===================

Power has room: r11's gated column gives about 60.4 mW before the cost of
the 14 gates, the branch buffers and their pads, which is small beside the
11.6 mW left under the target but was not measured in r11. Cells have
little: 103,000 needs 5,306 fewer than release 1.1. The hold buffers at
memory inputs (6,193) can give most of that, but 4,295 of them sit on
chains that also feed ordinary gates, so the leaf trees give the rest (a
trial with larger leaf clusters, run r12).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory clock pin gets a clock gate of its own in the memory's wrapper
(``sram_256x128``, ``sram_256x256``, ``regfile_64x64``): 14 gates, one on
each single-port memory's ``clk`` and one on each of a register file's
``rclk`` and ``wclk``. The gate's enable is the pin's access enable
(``ce_in``, ``ren_in`` or ``wen_in``), which already leaves a register one
cycle before the access. The memory therefore sees an edge exactly in the
cycles in which it is enabled, and its model holds its read data in the
others, as it did with the enable low. ``scan_en`` is the test enable of
every gate, so in shift each memory is clocked on every edge of its region,
as before. Each gate hangs below its region gate, so a closed region still
stops its memories. No cycle of latency is added, so wake stays at 4
cycles.

The clock-pin energy then scales with the access rate: the memories' Liberty
power falls from 30.5 to about 6.1 mW (run r11's gated column), and the
gates cost their own clock pins. The figure is an estimate, since the
memories have typical views only.

Memory clock branches and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate stands beside its memory's clock pin, outside the halo. The
region's gates leave the leaf tree and hang on a branch of their own from
the region gate's output: a head buffer beside the region gate, which drives
the wire to the memories, and pads ahead of it. The heads join the gates
before the leaves are balanced, so that their load is in the balance (in
release 2.0 the heads stood at the memories and joined after it, and the
wires they hung on the gates slowed every leaf behind them by 13 to 28 ps,
design review row P6). The branch is padded until the mean early arrival of
its pins at the fast corner, where the memories' hold binds, is 20 ps ahead
of the region's mean leaf, and until its earliest pin at the slow corner is
within 60 ps of the latest leaf, read once the leaves are balanced. That
holds the skew of all core clock pins to 70 ps at the slow corner, 10 ps
inside the specification's 80 ps, with 10 ps left for routing and
extraction. Both ends are early arrivals, while hold captures a memory on its
late one, so the lead that hold sees is about 10 ps less. The stage stops
when a branch misses the lead by more than 10 ps, when it cannot meet the
floor, when the core clock pins span more than 60 ps, or when a memory pin
passes the 350 ps leaf budget. The lead meets part of the memories' 55 ps derated hold by the
clock instead of by delay cells, and costs the paths into the memories setup
they have to spare (+202.9 ps at SS in r11). The paths out of the memories
gain it.

The memory inputs are repaired to the same 15 ps hold target as every
other input, without release 1.1's 50 ps on top. The memories' single
typical view serves every corner, and the SDC derates their checks by 1.10
(55 ps):

* At the fast corner the view overstates a memory's hold. The cells there
  run at about 0.75 of their typical delay (``BUFx2`` at 20 ps of slew and
  5.76 fF: 23.5 ps against 31.5), so a 50 ps typical hold would be about
  38 ps, 17 ps under the derated check.
* At the slow corner the view could understate it. At the cells' ratio of
  1.42 (44.8 ps against 31.5) the hold would be about 71 ps, 16 ps over the
  derated check. The memory inputs must therefore show at least 16 ps of
  hold at the slow corner in sign-off's timing, which
  ``scripts/macro_hold.tcl`` reads on the final layout (run record of the
  release).

From release 2.1 hold is repaired once, on the global routes, and the
repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
rest of the flow leaves alone. In the first trial of run r14 the cells
other than spares came to 103,491, 491 over the goal, most of it in 599 more
hold buffers than release 2.0 had. The tree stage's own hold repair, on
placement estimates, had also left 769 endpoints below the margin again on
the global routes, where they took 847 more cells. With delay cells and one
repair on the global routes the same layout came to 102,630.

Results
~~~~~~~

Release 2.0's run r13 measured 59.4 mW and 102,863 cells (records "Run r12"
and "Run r13"). The memories' Liberty power is 6.14 mW, as the gated column
of r11 predicted, and 2,605 hold buffers are left, 951 of them at memory
inputs. Setup is +51.8 ps against release 1.1's +44.7, so none of that
margin was given away. The skew of all core leaves, memory pins included,
stands at the 80 ps limit, because the slow-corner floor of the branches did
not bind (design review, row P6).

Release 2.1's run r15 keeps the power (59.3 mW) with 1,035 spare cells in
the layout. Its cells other than spares are 102,630, its hold buffers 2,343,
and all core clock pins span 54.5 ps at SS and 39.0 ps at FF (records "Run
r14" and "Run r15"). Setup is +59.7 ps and hold +11.8 ps.

Left as they are
~~~~~~~~~~~~~~~~

* Registers draw 18.1 mW at their clock pins and are clocked by the region
  gates alone. Gating them by their own enables would save more, but it
  changes the clock tree under every leaf and was not needed for the target.
* The stated memory power (24.0 mW, the limits' ``power.macro_mw``) does not
  change with access.
* The macros stay where release 1.1 put them.

Spare cells (release 2.1)
-------------------------

Release 2.1 re-implements release 2.0's RTL at the same outline, pins, grid
and macro places, with spare cells in the layout, so that a late fix can be
made in metal only. The spares are planned for the fixes that this block is
most likely to need. Each is small and local, and the table gives the cells
that it takes.

=================== ======================================== ========================================
unit                likely metal-only fix                    cells it takes
=================== ======================================== ========================================
scheduler           a missed or inverted term in a selection two- or three-input gate, inverter, and
                    or ageing condition (slot order, age      an XOR where a term's sense is wrong
                    saturation, merge and absorb tests)
pacer (rate         a state bit with its enable (a credit or flop, AO22 as the enable mux with an
buffer), rate       a pacing flag)                           inverter on its select, an inverter
control (encoders)                                           from QN, AND2 with the inverted reset
                                                             (or NOR2) for the synchronous reset,
                                                             and a gate that joins the bit into
                                                             the condition that reads it
ports               a qualifier on a handshake (``pix_``,    AND2 or NOR2, inverter
                    ``tl_``, register port)
status              a status bit, or another term in its set flop, AO22, OR2 or AND2
                    condition
any unit            a weak driver or a long new wire         buffer; tie cells for a constant input
=================== ======================================== ========================================

Kit and count
~~~~~~~~~~~~~

The spares come in clusters of one kit each. A kit serves two of the
larger fixes above (two state bits with enable and reset) or several of the
smaller ones.

===== ========================== ====== =====================================
kind  cell                       copies use
===== ========================== ====== =====================================
dff   ``DFFHQNx1_ASAP7_75t_R``   2      state or status bit
nand2 ``NAND2x1_ASAP7_75t_R``    2      condition terms
nor2  ``NOR2x1_ASAP7_75t_R``     2      condition terms, reset
and2  ``AND2x2_ASAP7_75t_R``     2      qualifier, reset
or2   ``OR2x2_ASAP7_75t_R``      2      set term
nand3 ``NAND3x1_ASAP7_75t_R``    1      three-term condition
nor3  ``NOR3x1_ASAP7_75t_R``     1      three-term condition
aoi21 ``AOI21x1_ASAP7_75t_R``    1      term with a qualifier
oai21 ``OAI21x1_ASAP7_75t_R``    1      term with a qualifier
ao22  ``AO22x1_ASAP7_75t_R``     2      two-way mux, enable
xor2  ``XOR2x1_ASAP7_75t_R``     1      inverted sense, compare
inv   ``INVx2_ASAP7_75t_R``      3      select, sense, flop output
buf   ``BUFx2_ASAP7_75t_R``      1      drive
tiehi ``TIEHIx1_ASAP7_75t_R``    1      constant one
===== ========================== ====== =====================================

The kit holds 22 cells with 46 inputs. The ASAP7 library has no two-input
mux, so the AO22 and an inverter stand in for one. In release 2.1 one tie-low
cell (``TIELOx1_ASAP7_75t_R``) tied all the inputs, which made 23 cells with
2.61 um2 of cell area, and the 45 clusters came to 1,035 cells, 1.0% of the
layout's cells and 0.75% of its cell area. From release 3.0 a tie-low cell
holds at most 16 inputs, so each cluster has three and 25 cells (2.70 um2),
and the 45 clusters come to 1,125 cells.
Clusters go to each region in proportion to its cells in release 2.0's layout
(run r13), with two at least:

=========== ======================================= =========== ========
region      units                                   cells (r13) clusters
=========== ======================================= =========== ========
input       ``u_input``, ``u_signature``            12,566      6
registers   ``u_registers`` (register port)         1,138       2
scheduler   ``u_scheduler``                         12,260      6
encoder_0   ``u_encoder_0``                         27,723      13
encoder_1   ``u_encoder_1``                         28,272      14
rate        ``u_rate`` (rate buffer and pacer)      7,861       4
=========== ======================================= =========== ========

Placement and reach
~~~~~~~~~~~~~~~~~~~

Spares are placed after global placement, once the logic has settled. Each
region's cluster centres come from k-means over the places of its cells, so
the clusters follow the logic where it is dense. A cluster's cells start in
three columns at its centre, and the legalizer moves them to the nearest
free sites. They are then fixed (``FIRM``), so that repair, the clock tree
and fill work round them. In trial run r14, a region's cells lie on average
13 um (Manhattan) from the nearest cluster of their region, and 95% of them
within 24 um. The register port is the exception, at 20 um on average and
37 um for 95%. Nine in ten of its cells stand west of x = 64.4 um, in a
column from y = 73.6 to 159.1 um that holds ``spare_registers_00``, while its
read data flops and ports stand at the north edge with ``spare_registers_01``.

Clocking, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~

* A spare flop's ``D`` and ``CLK`` are tied low in the base layout, so it is
  no sink of any tree. An ECO cuts ``CLK`` from the tie net and joins it to
  the nearest leaf net of the clock that drives the flops around the fix.
  For core logic that is the region gate's tree, which puts the flop behind
  the region gate and the root gate. The pixel side of the input region
  (``clk_pix``), the transport port in the rate region (``clk_tl``) and the
  register port (``clk_cfg``) have no region gate, and their flops join
  those trees. The ECO's timing then checks the flop's hold and the leaf's
  slew.
* ``DFFHQNx1`` has no reset. The block's logic flops have synchronous resets
  (the four reset synchronizers and four reset catchers have an asynchronous
  set), so the ECO builds the reset into ``D`` from the reset of the flop's
  own domain. Where the flop takes the complement of its next value, so that
  QN holds the bit with no inverter, the reset drives ``D`` high: an OR2 with
  the reset, or a NAND2 with the inverted reset. A flop that takes the true
  value needs an AND2 on the inverted reset and an inverter after QN.
* Spares are placed after the scan chains are stitched, so no chain holds a
  spare flop. A flop joined by an ECO stays off the chains. Scan patterns
  cannot set it, and the scan flops that it feeds capture its unknown state
  (52 of them in the pacer case of the review), so a pattern through it must
  first set it by its reset.

Ties, protection and names
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every input of a cluster's cells is on one of the cluster's three tie-low
  nets, and every output is open. The inputs are shared out in kit order, 16
  on the first tie cell and 15 on each of the others, and each tie cell is
  placed beside its loads. The TIEHI's output is free for the ECO.
* A tie-low cell holds at most 16 inputs (``spare_tie_fanout``), to keep the
  load and wire of each tie net small. With one cell on all 46 inputs the
  repair step warned on every cluster. Note that it still warns on all 135
  spare tie cells, because it would give each load a tie cell of its own and
  the tie nets are ``dont_touch``. It did so at 8 and 4 inputs a tie as well,
  so the warning is expected.
* Spare gates, ties and tie nets are ``dont_touch`` from placement on, so
  repair neither sizes, buffers nor removes them. Spare flops get it once
  the clock tree is built, because the tree builder stops on a register that
  is ``dont_touch``.
* Names follow ``spare_<region>_<NN>_<kind>_<copy>``. The tie cells are
  ``spare_<region>_<NN>_tie``, ``_tie_1`` and ``_tie_2``, on the nets
  ``spare_<region>_<NN>_tie_lo``, ``_tie_lo_1`` and ``_tie_lo_2``. The first
  keeps the names of release 2.1.
  ``get_cells spare_scheduler_*_dff_*`` finds the scheduler's spare flops.
* An ECO lists each spare that it uses in a file of its own, which the
  layout figures read (``SPARES_USED``), and keeps the spare's name: the
  sign-off's base-layer comparison takes a renamed cell as one removed and
  one added. A used spare still counts in its cluster's kit. The layout
  figures also read a ``_used`` suffix.
* The layout figures count the spares by region and kind, and fail on a
  free spare's input that is not tied, a free spare's output that drives
  anything, a spare that is missing from its cluster or more than 10 um
  from the centroid of its cluster's cells, a cluster without exactly the
  three tie cells that its inputs need, or a tie net with more than 16
  inputs. Release 2.1's final layout fails the last two on every cluster.

Counts
~~~~~~

* From release 3.0 the sign-off holds ``placed_cells`` to 110,000 at both
  speed grades, and the layout figures hold their placed cells, spares
  included and taps left out, to the same. They still give the cells other
  than spares, with no limit of their own. In release 2.1 the goal was
  104,035, the logic's 103,000 plus the 1,035 spares.
* Spare flops trace to a tie cell and not to ``clk_core``, so they are not
  core flops, and the share behind the root gate is that of the logic. A
  flop joined by an ECO to a region gate's tree counts behind the root gate.
* Spares draw leakage only, since none of their inputs moves. The power
  breakdown gives their share as a group of its own.

ECO 2 (release 2.2)
-------------------

From release 3.0 the change is part of ``rtl/`` and the testbench, and the
frame interrupt's two flops are RTL registers on the scan chains. The ECO
stage and its files described here stand at release 2.2's commit, 4f015f8,
from which the README rebuilds it.

Release 2.2 adds the frame interrupt and the new ``ID`` value (specification,
Configuration and status transfers) to release 2.1's routed layout, in metal
only and from its spare cells. ``rtl/``, the flow's stage scripts and the
settings stay as they are, so ``make`` rebuilds release 2.1, whose final DEF
and netlist it holds to run r15's digests (``eco/release_2.1.sha256``). The
RTL change is ``eco/eco2_rtl.patch`` and the bench's is
``eco/eco2_bench.patch``. Make applies both to copies under ``build/eco2``,
which the ECO's design file (``eco/replay_compressor_eco2.json``) names.
Synthesis of the patched copy gives the netlist that the sign-off's
equivalence check compares the ECO's netlist with.

The change takes 16 spares: 15 of ``spare_registers_00`` and one OR2 of
``spare_registers_01``. The cells, nets and wire lengths were worked on
release 2.1's layout before the ECO script existed (design review, ECO 2
change review). Each new flop takes the complement of its next value, so QN
holds the bit, and ``cfg_reset`` comes into ``D``. Both flops hang on
``clknet_leaf_4_clk_cfg``, whose buffer stands 1.3 and 2.5 um from them. The
constant one that drops ``ID``'s bit 0 comes from a spare inverter whose
input stays on the tie net. The free TIEHI would do the same, but the
sign-off counts a cell with no connected pin as no cell, so using it reads
as a cell added. After the change ``spare_registers_00`` keeps one AND2,
NAND2, NOR3, OAI21, INV, BUF and TIEHI. A later register port fix with a
state bit borrows ``spare_input_03`` (14.7 um from it) or
``spare_scheduler_01`` (24.0 um), or takes ``spare_registers_01`` at the
north edge.

The ECO stage (``flow/eco2.tcl``) reads release 2.1's final DEF and makes
the edits as plain connections: 35 inputs leave the two tie nets, four
inputs of existing cells move, and 16 nets are new. The router mends its own
wires by ripping up and moving its neighbours', so for this session every
untouched net is made special, with its wires as special wires that the
router can only avoid. A net that loses a pin is routed again from scratch;
one that only gains a pin keeps its wiring, and the router adds the branch.
The touched nets stay on M2 to M5. Only their wiring leaves the session
(``flow/eco2_splice.py`` puts it into release 2.1's DEF), so the router
writes no other net. A last session reads the spliced DEF, writes the
database and netlist and checks routing, connectivity and timing.

* Rerouted nets, 35: the 16 new nets, the two tie nets, the four nets that
  lose a moved input (``_0968_``, ``_0981_``, ``_0582_``, ``_1012_``), and the
  13 that only gain spare inputs.
* The sign-off configuration ``replay_compressor_eco2`` holds the base
  layers, pins, pin order and outline to release 2.1's, and V6 to M9. The
  change rewrites M1 to M5 and V1 to V4, and removes one via from M6 where
  ``_1012_`` is rerouted. Its goals are no cell added, removed, resized or
  moved, and 35 nets rerouted at most.
* The snapshot's bound in the constraints also takes the frame cause's flop
  (review row E1), and the configuration lists that crossing as qualified,
  as it does for the other interrupt causes.
* The used spares are listed in ``eco/eco2_spares_used.txt``.
* The two flops stay off the scan chains, which are release 2.1's. The
  specification says what scan can and cannot test through them (review row
  E7).


Speed grade 950 MHz (release 3.0)
---------------------------------

The router's next part runs ``clk_core`` at 950 MHz (1,052.6 ps) from the same
clock generator, with every other clock, port and pin unchanged. Release 3.0
builds one layout against the 950 MHz constraints and signs it off at both
grades. The constraints take the grade's period as their only input (the
constraints note), and each grade has its own sign-off configuration,
``replay_compressor_950`` and ``replay_compressor``. The 950 MHz bench runs its
own case set at its period (verification plan, Cases at 950 MHz).

Release 2.2's routed layout timed at 1,052.6 ps failed on 88 endpoints, all
inside one region, in the scheduler's list absorption and frame cost and in
the encoders' predictors (design review, Speed grade review). The levers were
taken in this order:

* Synthesis at the 950 MHz period. Its paths are deep logic with almost no
  wire (cell delay 900 to 980 ps against 2 to 11 ps of wire on the 20 worst),
  so the mapping decides them. Synthesized against 1,052.6 ps, the layout met
  the grade with no change of the RTL (run r18).
* Threshold voltage and sizing in the repair, before buffering. The SLVT
  share stays far under its 25% budget (2.9% in run r19). The repair moves
  few flops, because an SLVT flop costs its successors' hold at FF (review
  row G5): 98.7% of release 3.0's 20,129 flops are RVT, 224 LVT and 37 SLVT.
* The trunk as planned. Its skew is 5% of the shorter period and the worst
  paths gain at most 16 ps from a tighter one (row G6), so no trunk change
  was made for timing. Its stretch length was changed for insertion (below).
* Placement and floorplan stay as they are, since wire delay is a few
  picoseconds on every failing path.

The review's RTL fixes for the list absorption and the frame cost (rows G1
and G3) were not needed: synthesis at the target met both in the first
layout (run r18, trial a).

Two flow settings changed, each from a trial:

* The trunk's buffers drive at most 75 um of wire (90 um before). At 90 um
  the input region's gate, 175 um from the root gate, got a single buffer, its
  gate arrived 40 ps after the others, those were padded to it and the leaves
  reached 346 ps at SS, over the release target of 340.5 ps.
* The routed layout is mended up to the hold margin when its worst hold is
  under 10 ps. The first trial's input hold on ``pix_data`` read 5.1 ps at FF
  in sign-off after the global-route repair had held it to 15 ps.

The ceilings hold for both grades' configurations:

* Placed cells, spares included, at most 110,000. Release 2.1's 104,035 was an
  area-recovery goal (103,000 logic cells and 1,035 spares). The faster grade
  needs more sizing and hold repair, and the spares take 90 more tie cells
  (section Spare cells), so the ceiling leaves about 5% over release 2.1.
* Power at the workload at most 72.0 mW at 850 MHz, release 2.1's ceiling, and
  80.0 mW at 950 MHz. The second is the first with its dynamic part scaled by
  950/850 and the leakage (1.3 mW in release 2.2) kept, 80.3 mW, rounded
  down.

Portrait derivative (release 3.1)
---------------------------------

The router's second DisplayPort tunnel has its own compressor, in a slot
that is release 3.0's outline turned by 90 degrees. The derivative is a
second layout of release 3.0's RTL, with its function, registers, ``ID``,
clocks, modes and port budgets. Only the physical design changes: outline,
pin positions, macro placement, regions, trunk, power grid, spares and scan
order. Like the landscape layout it is built against the 950 MHz
constraints and signed off at both grades, as ``replay_compressor_portrait_950``
and ``replay_compressor_portrait``. One set of scripts builds both layouts.
The outline is an input of the flow (``OUTLINE=portrait``), and each outline
has its own description: die and core, macro places and orientations, start
regions, pin list, spare clusters and the hold repair's reach.

Outline
~~~~~~~

The die is 190.890 um wide and 267.246 um tall, the same 51,014 um2. 262.926 um
is not a whole number of rows (973.8), so the die and the core are set apart
(design review, row D2). The core is 3,455 sites by 973 rows (186.570 x
262.710 um), 2.160 um inside the die on the west, east and south and 2.376 um
on the north. Utilization is release 3.0's, 51.9% at the floorplan.

Macros
~~~~~~

The 84 um memories cannot stand three high with logic between them, so the
core has three bands: a north band of 84 um with encoder 0's memories and
the signature memory, a south band of 84 um with encoder 1's memories and
the rate buffer, and a middle band of about 95 um. Coordinates are from the
core's lower left corner:

=============================== ====== ============= ===== ======================================
macro                           x (um) y (um)        orien faces
=============================== ====== ============= ===== ======================================
signature CRCs (256x256)          0.0  178.7         R180  the input and signature logic below
encoder 0 cache copies          123.5  178.7, 206.7  MX    encoder 0's datapath to the west
encoder 0 line buffer, even     131.9  178.7         R180  a 21 um channel with the odd buffer
encoder 0 line buffer, odd      169.9  178.7         MX    the same channel
encoder 1 line buffer, even      33.0  0.0           MY    a 21 um channel with the odd buffer
encoder 1 line buffer, odd       71.0  0.0           R0    the same channel
encoder 1 cache copies          105.0  0.0, 28.0     MY    encoder 1's datapath to the east
rate buffer (256x128)           169.9  0.0           R0    the pacer to its west
=============================== ====== ============= ===== ======================================

The memories' pins lie on M4 along one long side, so only R0, MY, MX and
R180 are used, and every pin edge faces at least 15 um of channel. Their
clock pins lie at the top of the pin edge. Turned upside down in the north
band, every memory has its clock pin on the side of its band nearest the
middle band, its region gate and the trunk. Encoder 0's memories stand at the
east end of the north band, so its logic lies over the middle of the die,
north of the root gate (row D1). Encoder 1's cache copies face east into its
datapath, and the 17 um between the backs of its odd line buffer and its
caches, at the middle of the south edge, holds the ``clk_core`` pin, the root
gate and the start of the trunk (row D4). An upside-down memory's M4 pins are
counted from its top, so the floorplan script offsets its origin from the
track pitch to keep them on their tracks.

Units start spread over their regions, as fractions of the core, and are
free to leave them: the input region (input, signatures, registers) at the
``pix_`` pins on the west of the middle band (0.00 to 0.30 in x, 0.32 to 0.72
in y), the scheduler at the centre (0.28 to 0.62, 0.36 to 0.64), each encoder
in its outer band with a strip of about 10 um of the middle band (encoder 0
0.25 to 0.70, 0.64 to 1.00; encoder 1 0.42 to 0.85, 0.00 to 0.36), and the
pacer at the ``tl_`` pins beside the rate buffer (0.70 to 1.00, 0.15 to 0.62).
The data flow runs from the west of the middle band north and south to the
encoders, and from both encoders east to the rate buffer (row D3).

Pins
~~~~

Each interface keeps its edge, and the pins of each edge keep release 3.0's
order. The list is generated from the landscape one (``make pins-portrait``),
and ``make check-pin-order`` holds its edges and order to it:

============================= ===== ====== ====== ============================================
pins                          edge  layer  pins   span (um)
============================= ===== ====== ====== ============================================
``pix_``, ``clk_pix``,        west  M4     125    y 117.18 to 150.68, release 3.0's spacing
``rst_pix_n``                                     48 um further north, in the middle band
``tl_``, ``clk_tl``,          east  M4     134    y 88.19 to 100.96, as in release 3.0, just
``rst_tl_n``                                      above the rate buffer
``cfg_``, ``scan_``,          north M5     113    x 40.04 to 131.38: release 3.0's 110.2 um,
``clk_cfg``, ``rst_cfg_n``                        each gap scaled to fit between the signature
                                                  memory and encoder 0's line buffers and
                                                  snapped to the 0.048 um track pitch
``clk_core``, ``rst_core_n``  south M5     2      x 95.004 and 95.964, at the middle
============================= ===== ====== ====== ============================================

Trunk
~~~~~

The trunk's rules are release 3.0's (section Clocking): root gate clock pin
within 60 ps of the pin, one gate per region at a trunk tap arriving by
180 ps, insertion at most 350 ps with a release guard of 340.5 ps, and skew
at most 80 ps over every flop and memory with a guard of 70 ps, at SS. Each
region gate stands at the centre of its leaves, and every tap must lie within
three 75 um stretches of the root gate, about 225 um (row D1). With the
farthest gate at about 127 ps, the leaf trees are budgeted at
340.5 - 127 - 5 = 208 ps. On the first routed layout of this floorplan (run
r20, trial p4) the taps were:

============ =================== ========== ============= ==============
region       from the root (um)  stretches  arrival (ps)  leaf mean (ps)
============ =================== ========== ============= ==============
encoder 0    210.2               3          122.2         306.0
rate         188.0               3          117.0         300.6
input        183.2               3          119.0         303.9
scheduler    143.4               2          112.2         308.5
encoder 1    81.5                2          119.2         299.1
============ =================== ========== ============= ==============

The gates came within 10.1 ps of each other after padding, the leaves within
296.2 to 313.5 ps, and every core clock pin, memories included, within 258.4
to 315.7 ps (57.3 ps) in the clock tree stage. The trial trunk of a new
floorplan is that stage's own trunk on the first placement (its report
``cts.rpt``), because the tree builder's trial (``make cts_trial``) drives
the region gates from the root gate with no trunk and cannot show the
stretches (row D5).

Power grid, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The straps are release 3.0's (section Power grid) over the portrait core,
and the 50 um bump grid is laid again over it: 20 ``VDD`` and 15 ``VSS``
feed points (24 and 20 in release 3.0). The integration notes give the points
and their currents. The 45 spare clusters and 1,125 cells keep release 3.0's
counts, since the regions hold the same units and cells. The clusters are
placed by the same script at the centres of each region's portrait
placement. The 16 scan chains keep their clocks and lengths and are
stitched along the portrait placement.

Hold repair
~~~~~~~~~~~

Release 3.0's hold repair pads every end within the 15 ps hold margin, on the
global routes and again in the ECO stage on the routed layout. In the
portrait layout that took 2,306 cells on the global routes and 2,202 in the
ECO stage, 1,867 of the latter on scan inputs, where only 28 ends were under
the margin on the routed layout (run r20, trials p2 and p4). The portrait
layout therefore gives hold cells, in both stages, only to the ends that miss
the margin: 1,541 on the global routes and 99 in the ECO stage (trial p5),
with the same +15.1 ps of hold at FF in the flow. The ECO's ends are the
``pix_data`` inputs (25), whose hold falls by up to 8 ps between the global
routes and the routed wires, and scan inputs (64). Release 3.1's landscape
layout kept release 3.0's repair, so that it stayed as signed off. Release
3.2 lays both outlines out anew, and both give hold cells only to the ends
that miss the margin.


Floorplan
---------

The core is sized from the synthesized netlist. Cells count at the size of
their scan twins, taps at the count the outline needs, and macros in full:

=========================== ============
item                        area (um2)
=========================== ============
standard cells and taps     14,586
macros                      10,752
total at 52% utilization    48,727
core, 1.4:1                 261.0 x 186.6
=========================== ============

The die adds a margin of 2.16 um (eight rows) round the core. Macros are
placed by script from the data flow, west to east, and found by their
masters and instance names:

=============================== ====== ============= ===== ====================================
macro                           x (um) y (um)        orien faces
=============================== ====== ============= ===== ====================================
signature CRCs (256x256)          0.0  102.5         MY    signature logic to its east
encoder 0 line buffer, even      71.2  102.5         MY    a 21 um channel with the odd buffer
encoder 0 line buffer, odd      109.2  102.5         R0    the same channel
encoder 0 cache copies          125.9  130.5, 158.5  MY    encoder 0's datapath to the east
encoder 1 cache copies           71.2  0.0, 28.1     MY    encoder 1's datapath to the east
encoder 1 line buffer, even     144.8  0.0           MY    a 21 um channel with the odd buffer
encoder 1 line buffer, odd      182.8  0.0           R0    the same channel
rate buffer (256x128)           244.3  0.0           R0    the pacer to its west
=============================== ====== ============= ===== ====================================

Coordinates are from the core's lower left corner. Every pin edge faces at
least 15 um of free channel, which holds the hold buffers that the fakeram
inputs need. The two 84 um macros of a column cannot stand one above the
other in a 187 um core with room for logic between them, so the north and
south rows are staggered.

Pins follow the interfaces: ``pix_`` on the west edge below the signature
macro, ``tl_`` on the east edge above the rate buffer, ``cfg_`` and
``scan_`` on the north edge clear of the macros, and ``clk_core`` with
``rst_core_n`` at the middle of the south edge, beside the root gate.

Units start spread over their regions of the data flow but are free to
leave them, since the placer fences every region it is given.

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``. Supplies enter on M9 at feed
points on a 50 um grid, power and ground offset by 25 um, which stand for the
bumps above the block (the integration notes give the points). The straps
of the two nets alternate at half the pitch:

====== ========== ========== ================ ===============================
layer  direction  width (um) pitch a net (um) use
====== ========== ========== ================ ===============================
M1, M2 horizontal 0.018      0.54             rails along the cell rows
M5     vertical   0.12       5.4, and 2.16    joins the rails and the macros'
                             over the         M4 supply bars to M8
                             register files
M6     horizontal 0.288      5.4              spreads current between the M5
                                              straps, in the gaps between the
                                              M8 straps
M7     \-         \-         \-                via landings only
M8     horizontal 1.6        5.4              mesh
M9     vertical   1.6        5.4              mesh and pins
====== ========== ========== ================ ===============================

The layers are joined as follows:

* M1 to M2 along the rails, and M2 to M5 and M5 to M6 at every crossing.
* M4 to M5 on every supply bar of a macro.
* M5 to M8 by a stacked via wherever an M5 strap crosses an M8 strap of its
  net, with one column of cuts at a 0.078 um pitch, four rows in the core
  and eight over the register files.
* M8 to M9 by 14 x 14 cuts at a 0.114 um pitch.

M8 is joined to M5 and not to M6. M6 and M8 both run horizontally, so a via
between them lands on M7 along the whole overlap, while M7 runs vertically
and the rule deck allows no M7 shape wider than 0.64 um in x (rule M7.W.2,
35 markers in run r4). Where M5 crosses M8 the landings are only as large as
the cut arrays, 0.054 x 0.288 um on M6 and 0.032 x 0.288 um on M7 in the
core. M6 allows no more than 0.64 um of vertical width (M6.W.2), which the
eight-row stacks over the register files meet at 0.6 um. The deck wants V6
and V7 cuts 45 nm apart, where the technology LEF allows V6 at 34 nm, hence
the 0.078 um cut pitch. Vertical M7 straps of 0.544 um would meet the same
rules, but with their spacing each would take about 11 M7 tracks, 13% of M7
at a 10.8 um pitch, and M7 carries signals and the clock trunk. The stacks
leave M7 open along its length. Their M6 landings cut a few of the M6
tracks under each M8 strap every 5.4 um, and with eight rows in the core
the global route's overflow nearly doubled (738 tracks against 393 with
four).

Static drop
~~~~~~~~~~~

The limit is 3% of 0.7 V, 21 mV a rail. Resistances are the kit's: 0.463
ohm a square on M5, 0.380 on M6 and 0.401 on M7 to M9, and 11.8 ohm a cut on
V4 and V5 and 8.2 on V6 and V7. The power is that of the workload at
the typical corner in run r4, each macro's Liberty power plus the part that
the limits count on top of it:

================== ======= ======== ========== ============ ==============
macro              Liberty on top   area (um2) density      current a rail
                   (mW)    (mW)                (W/mm2)      (mA)
================== ======= ======== ========== ============ ==============
fakeregfile_64x64  4.30    1.0      234        22.6         7.57
fakeram_256x128    2.22    3.0      1,404      3.7          7.46
fakeram7_256x256   2.21    5.0      2,793      2.6          10.3
logic, all         \-      \-       38,302     0.79         43.4
================== ======= ======== ========== ============ ==============

The whole block takes 84.8 mW, 121 mA a rail, or 6.2 mA for each feed
point's 50 x 50 um square. We estimate the drop in three parts.

* Mesh. M8 and M9 each give a net 1.6 um in 5.4 um, a sheet resistance of
  0.401 x 5.4 / 1.6 = 1.35 ohm a square in each direction. A feed point of
  6.2 mA on a 1.6 um square drops about I R ln(25 / 0.8) / 2 pi = 4.6 mV to
  the middle of its square. At run r4's 10.8 um pitch this was 9.2 mV, and
  r4 read up to 10 mV away from the macros.
* Concentration. The two copies of a color cache draw 15.1 mA from
  8.36 x 56 um, which adds about I R (ln(25 / 12.2) + 1/2) / 2 pi = 4.0 mV
  in the mesh around them (12.2 um is the radius of a circle of their
  area).
* Path from the macro's M4 bars to M8. With n M5 straps of a net over a
  register file, its 7.57 mA crosses 18 n vias of two V4 cuts (2.5 / n mV),
  runs along the M5 straps to the stacks 5.4 um apart (I / 28 um / n x
  3.86 ohm/um x 5.4^2 / 8 = 3.8 / n mV) and rises through 5 n eight-row
  stacks of 3.5 ohm (5.3 / n mV), 11.6 / n mV in all.

The mesh parts give 8.6 mV at the register files. We aim at 2% there
(14 mV), which leaves a third of the limit for the error of the estimates,
so the register file's own path may take 5.4 mV and needs n of at least
2.2. Four straps of each net at a 2.16 um pitch fit the 8.36 um width and
give 2.9 mV, 11.5 mV (1.6%) in all. One core strap, as in run r4, gave
23.1 mV there. The other macros keep the core's 5.4 um pitch with four-row
stacks of 7.05 ohm: a 256x128 (three straps of a net, 109 bars, 16 stacks a
strap) takes 1.7 mV on its own path and the 256x256 (six straps) 1.2 mV.
The logic's rails and stacks take under 0.5 mV.

The sign-off run of r5 read 1.68% (11.7 mV) on ``VSS`` and 1.59% (11.1 mV)
on ``VDD``, both at register files, and mostly 3 to 7 mV elsewhere.

Clocking
--------

The root gate sits 2.3 um from the ``clk_core`` pin. A trunk of placed
buffers on M6 and M7, with a double-width and double-spacing rule, feeds the
five region gates, each placed at the centre of its region's leaves. Each
gate's leaf tree is built on that gate's net alone. The always-on flops sit
beside the root gate on a branch taken off before it and delayed to the leaf
insertion.

Budget at the slow corner: region gates at 150 ps (limit 180), leaf trees at
190 ps, so that every leaf is reached by 350 ps. An enable launched at a leaf
at up to 350 ps and captured at a region gate clocked at 150 ps has
1,176 - 350 + 150 ps less the gate's setup, uncertainty and derate, about
790 ps; at the root gate clocked at 10 ps, about 670 ps. At 950 MHz, which
the layout is built against, they are about 670 ps and 550 ps. Both are
derived in the constraints note.
