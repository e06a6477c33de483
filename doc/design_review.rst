Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second set of cases was worked
through later against the specification. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Runs are those of the verification plan.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A full-width tile row at a 10 Gbit/s grant is fitted to the frame at 12 bits per pixel; each line codes 46 kbit against 20 kbit paced, the rate buffer fills in line 2 and pixels are lost.
     - The bit rate is fitted to every line's cost against the grant times the line period, with the frame as a second bound; rows that do not fit are split.
     - narrow_grant (full-width rows below 15 Gbit/s, no pixel lost)
   * - R2
     - high
     - ``tl_ready`` low fills a slice queue; if the encoders stall the shared FIFO read, the 8-word FIFO overflows and signatures are corrupted.
     - The FIFO read never waits; an encoder with a full queue abandons the rest of its tile row, which the next list sends again.
     - backpressure (signatures stay right, abandoned rows sent again)
   * - R3
     - high
     - After a core reset a 66 Mbit full frame never fits a 3 Gbit/s grant and is deferred for ever.
     - Split into bands and column spans, oldest first, with a stated bound on frames.
     - narrow_grant (first frame after reset below 8 bits per pixel)
   * - R4
     - high
     - A tile changed in the last frame before ``clk_pix`` stops is never coded, or a pending list keeps the root gate open.
     - ``list_pending`` status and interrupt; the display engine sends one more frame; no gate is held open by a pending list.
     - pending_idle
   * - R5
     - medium
     - A grant lowered in mid-frame paces a list fitted to the old one, and the rate buffer overflows.
     - The grant is sampled at the selection and travels with the list.
     - grant_change
   * - R6
     - high
     - Always-on flops on a short branch arrive 150 to 280 ps before gated leaves, against 80 ps of skew.
     - The always-on set has an ungated branch delayed to the leaf insertion.
     - trunk report on the routed layout
   * - R7
     - high
     - A core reset while the root gate is closed leaves gated regions unreset, because flops reset synchronously.
     - The synchronized core reset opens every gate, enables reset to open, and the minimum reset length covers the gate path.
     - reset_core (reset in idle), reset_random, gate-level runs from random starts
   * - R8
     - high
     - A FIFO side whose clock is stopped misses a reset pulse; its pointer later jumps and the other side reads stale words.
     - Reset catchers on both sides hold the reset until that side's clock runs, and the other side treats the FIFO as empty.
     - reset_pix (pixel reset with ``clk_pix`` stopped)
   * - R9
     - medium
     - Region gates at 180 ps and a 184 ps leaf tree give 364 ps of insertion against 350.
     - Gates budgeted at 150 ps, leaf trees at 190 ps, taps at the centre of their leaves.
     - trial tree on the first placement, trunk report
   * - R10
     - medium
     - Colour caches side by side leave 3 to 5 um in front of their pins for about 720 hold buffers.
     - Caches stacked, each pin edge facing a channel of at least 15 um.
     - floorplan check in CI

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - An encoder abandons lines 40 to 63 of a row but has already updated its line buffer and cache; the receiver decodes line 64 from other values and rows 1 to 3 stay wrong on the panel.
     - Every segment line is coded on its own: cache and rate control restart at each segment, prediction uses only the line above within the tile row, and an abandon drops the rest of the tile row.
     - backpressure, with the model's independent decoder checking every expected packet
   * - S2
     - high
     - Merging the pair with the least added area makes a bounding box that overlaps a third rectangle; its pixels are counted twice in the line budget.
     - After every insertion, the first overlapping pair of slots is merged into the lower slot, repeatedly, until no two slots overlap.
     - many_regions; the testbench checks that the rectangles of every list are disjoint
   * - S3
     - high
     - A transport or pixel reset alone drops coded words of tiles whose CRCs are already stored, so they are never sent again.
     - A reset of either side seen by the core abandons the update and makes the next frame a full update.
     - reset_pix, reset_tl
   * - S4
     - medium
     - Toggle handshakes: after an even number of configuration transfers a core reset leaves the core with reset values while the registers read back the programmed ones.
     - Four-phase level handshakes; each end returns to idle on its reset, and the register port resends while the far end reports it holds no configuration.
     - reset_core, reset_cfg
   * - S5
     - high
     - A pixel reset asynchronously clears core-side FIFO flags while the core runs, so registers sampling them can disagree or a gate enable can glitch.
     - Reset catchers are read only through synchronizers; pointers and flags clear synchronously in each domain.
     - reset_random; the crossing check on the netlist
   * - S6
     - medium
     - A core reset in mid-packet withdraws the offered word; the open packet never ends and the next packet joins it.
     - The ``clk_tl`` side keeps the offered word and a packet-open flag across a core reset and closes the packet with a word of zeros and ``tl_end``.
     - reset_core (reset with a packet open)


Late-frame review (release 1.1)
-------------------------------

The specification's change for release 1.1 (a late frame keeps the ended
frame's list and abandoned rows for the redo, and a building list that no
budget fits) was read against the requirements and the plan before the RTL
was changed, by working abandoned rows before a late frame, two late frames
in a row, each domain's reset during the redo, a grant change during it, a
frame with every row of both halves abandoned, a list that no budget fits
and a change of ``W`` or ``H`` at a late frame start through it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - Frames with a blanking of a few cycles after a late frame: the late frame's own end (row runs, abandon window, redo) makes the next frame late too, and the waiting list is never coded while such blankings follow.
     - The specification states that a late frame's end takes a few hundred core cycles, so within the 10 us blanking the next frame is never late, and that the list is coded after the first blanking longer than that work. No change of logic.
     - late_abandon and grant_change (one late frame each). Two late frames in a row cannot occur in a stream that keeps the 10 us blanking, since a late frame's own end-of-frame work takes a few hundred core cycles (197 in late_abandon, run b5); the model refuses two short blankings in a row
   * - L2
     - high
     - A full-width change repeated in every frame at a budget below one row: the same first columns of row 0 are admitted each frame and row 1 is never sent, against the bound of ``N + 1`` frames.
     - The bound now states that it counts tiles that are not made dirty again while they wait. The selection is unchanged (release 1.0 behaviour).
     - none; narrow_grant splits a row once
   * - L3
     - medium
     - A row of the late frame reported during the redo or the selection, and a frame end that arrives while the previous frame's work runs, had no stated outcome.
     - The specification states both: the row's runs are inserted ahead of the pieces still to come (merges then depend on timing, no tile is lost), and such a frame end starts no work of its own.
     - late_row_redo (run b5): the late frame's row is reported 90 core cycles into a redo with no pieces and joins the waiting list. A late row between two redo pieces is not run, since no case that the model accepts puts it there
   * - L4
     - medium
     - ``P_line`` and ``P_frame`` of a selection that runs into a late frame: a late ``sof`` read would restart the line period and shorten the frame period.
     - ``G``, ``P_line`` and ``P_frame`` are sampled together when the runs of the last row are inserted, which within the 10 us blanking is before the next frame starts.
     - late_abandon (late start after the sampling)
   * - L5
     - medium
     - When a frame is late cannot be told from the text: the start event is not named, and 10 us is shorter than the reasoned bound of the end-of-frame work.
     - A frame starts when the core reads its ``sof`` word; the Timing rules now say that a frame is late wherever the work is longer than the blanking. No register reports a late frame.
     - late_abandon, grant_change
   * - L6
     - medium
     - A pixel or transport reset during the end-of-frame work: whether the redo and selection go on was not stated.
     - Such a reset stops the work; a list whose selection has not finished is dropped and one already selected still waits. A transport reset inside the abandon window while an encoder finishes its last line is not covered.
     - reset_redo (run b5): a pixel reset and a transport reset, each seen about 70 core cycles into the redo, after its pieces and before the selection. reset_between_pieces (run b6): a pixel reset and a transport reset, each seen 14 to 17 core cycles after the first of two redo pieces and 14 to 17 before the second
   * - L7
     - medium
     - A rectangle of the coded list that crosses an abandoned row but lies in the other half gave an inverted redo rectangle by the text.
     - The redo takes only rectangles with a column in the abandoned half, as the RTL and the model already did.
     - backpressure, late_abandon
   * - L8
     - medium
     - A tile found in a late frame is selected one frame later than the bound said.
     - Such a tile counts as found in the frame after the late one.
     - none
   * - L9
     - medium
     - A ``W`` write that reaches the pixel side after its frame start but the core before it reads that ``sof`` makes the two sides use different widths for one frame (release 1.0 behaviour).
     - None in release 1.1: the two sides take their configuration over separate handshakes. Software writes ``W`` and ``H`` in the blanking, as the integration notes ask.
     - none
   * - L10
     - low
     - Wording: the grant row of the interface table for a late frame, the empty list's bit rate, ages over a late frame, the abandon window's end, the plan's note on when the active list changes.
     - Each sentence rewritten.
     - none
   * - L11
     - medium
     - Found by the testbench after the review: with a blanking of 6 ``clk_pix`` cycles or fewer, the next frame's ``sof`` reaches the core before the previous frame's last row report, is taken as on time, and the abandoned tiles are lost; the late frame's own rows are dropped as well.
     - The specification states a least blanking of 50 ns for the late-frame rule, well inside the 10 us that the stream must keep. No change of logic.
     - late_abandon at 25 cycles (53 ns); a sweep from 2 to 60 cycles, not kept as a run

Power plan review (release 2.0)
-------------------------------

The power plan (implementation plan, Power and area) was read against the
specification, the rest of the plan and the measurement of run r11 by a
reviewer who did not write it, before the layout was closed. It worked a
memory gated in the cycle it is needed, wake after idle, scan shift, reset,
a late frame's redo and hold at the memory pins through the RTL and the
flow. The RTL held in every case. The reviewer ran the twelve bench runs in
the simulator and in Verilator, the four-state reset simulation (0 failures)
and a test of its own on the register file's wrapper (a read and a write of
one address in a cycle, a read after a write, read data held while
disabled), and read the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - medium
     - The 10 ps of extra hold at the memory pins was not derived. By the plan's own ratios the typical view overstates the hold at FF, and at SS could understate it by 16 to 21 ps, which "has hold to spare" waved off with no figure.
     - The extra margin is gone and the plan states the rule: at FF the view is 17 ps pessimistic, and at SS the memory inputs must show at least 16 ps of hold, read on the final layout.
     - ``scripts/macro_hold.tcl`` at SS on the final layout (run record of release 2.0); sign-off ``slack``
   * - P2
     - medium
     - The branch pads of the clock tree stage only add delay and left the loop without an error, so a branch that started late or was pushed late by the slow floor kept a lead near zero unseen. The latest memory pin was not bounded, and the lead is measured on early arrivals while hold captures on the late one.
     - The stage stops when a branch misses its lead by more than 10 ps or its floor, and when a memory pin passes the 350 ps leaf budget. The plan says that hold sees about 10 ps less lead than the figure.
     - the clock tree stage's report (memory branches); the trunk report, which counts every memory clock pin, ``rclk`` and ``wclk`` included
   * - P3
     - low
     - Before the tree the memory gates inherited the region gates' 350 ps, so synthesis and placement saw their enables and the paths into the memories 40 to 110 ps easier than after the tree.
     - The SDC gives the memory gates' clock pins 260 ps and the memory pins 300 ps before the tree, and the constraints note budgets their enables.
     - sign-off ``slack`` (clock gating checks) after the tree
   * - P4
     - low
     - The 103,000-cell goal was not derived, and the configuration's comment said 5,000 cells where the goal is 5,306 below release 1.1.
     - The plan derives the cells from hold and leaf buffers with the trial of run r12, and the comment gives 5,306.
     - sign-off goal ``placed_cells``
   * - P5
     - low
     - Wording: access rates read as shares of the core's edges, energy for power, 1.4 mW of leakage and data pins unnamed, the 60.4 mW estimate silent on the gates' own cost, and the stated power placed in the specification.
     - Each sentence rewritten.
     - none
   * - P6
     - medium
     - Found after release 2.0's run r13, in the clock tree stage's report: the slow-corner floor of the memory branches read the latest leaf as 311.1 ps where the stage's own table gives 338.6 ps, so the floor (241.1 ps) never bound. Encoder 1's memory clock pins then led by enough that all core leaves span 260.5 to 340.5 ps at sign-off, exactly the 80 ps skew limit.
     - Closed in release 2.1. Run r14 traced the stale reading to the branch heads, which stood at the memories and were joined after the leaves were balanced: the wire each hung on its region gate slowed every leaf behind the gate by 13 to 28 ps (input 27.7, encoder 0 25.6), after the balance and after the floor was read. The heads now stand beside the region gates and join before the balance, the floor is read after it, and the stage stops when the core clock pins span more than 60 ps (a 70 ps budget less 10 ps for routing and extraction). The input region's spread of 36.5 ps was its memory clock pin's lead, not its leaf tree (5.9 ps). On r14's layout all core clock pins span 54.5 ps at SS (271.3 to 325.8 ps) and 39.0 ps at FF.
     - trunk report at SS and FF (skew and insertion of all core clock pins); the clock tree stage's report and its 60 ps stop

Spare cell plan review (release 2.1)
------------------------------------

The spare cell plan (implementation plan, Spare cells (release 2.1)) was read
against the spare stage of the flow and its settings, the RTL and the trial
layout of run r14, whose 45 clusters have every input on their own tie net and
every output open. Two likely fixes were worked through on release 2.0's layout
(run r13) with the clusters where the plan's rule puts them, the spare stage's
k-means repeated over r13's cell origins, which lands within 2.3 um of r14's
clusters in the scheduler and rate regions (distances below are Manhattan from
the spare's pins, in um and die coordinates). The review's scripts
(``cluster_sites.py``, ``eco_trace.py``, which finds the nets of an RTL
condition by evaluating the netlist, ``eco_fixes.py``, ``clock_reach.py``,
``join_fanout.py``, ``visit_order.py`` and the timing probe ``sta_probe.tcl``
on r13's database and extraction) are kept with its data outside the
repository, and no change was routed or timed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - none
     - Fix 1, the extension test of the building list gains ``rows_piece_valid``, so that only a row run extends a rectangle. The one-row term (``x_r0 == x_r1 && x_r0 != 0``) is one net in r13, ``u_scheduler._06654_`` from the OA211x2 ``u_scheduler._17140_`` at (94.4, 130.5), and its eight loads feed the extension hits of the eight slots. The new term is ``u_scheduler._03251_``, the INVx5 ``u_scheduler._13577_`` after the flop ``u_scheduler.u_rows.piece_valid``. One AND2 does it, ``spare_scheduler_05_and2_0`` (cluster at (99.7, 136.3)): A to the OA211 output 10.8 um, B to ``_03251_`` at ``u_scheduler._13601_/B1`` 38.0 um, Y onto the old route at the driver 10.9 um, 59.7 um in all (73.9 um from ``spare_scheduler_03``, the next). It is metal only, and on the netlist the changed extension matches the RTL with the term. The paths through the OA211 output have 204 ps of setup and 125 ps of hold in r13. A term per slot instead, for example in the visit order, would take eight gates near (67, 101), and slot 3's match there has no net of its own.
     - None needed.
     - the ECO's own run (timing, equivalence)
   * - S2
     - none
     - Fix 2, a pacing flag in the pacer, loaded with ``capped`` while ``word_pending``, cleared by the pacer's reset and read as one more term of ``credit_ok && space_ok``. In r13 ``capped`` is ``u_rate._05181_`` (FAx1 ``u_rate._10974_/SN`` at (209.9, 73.6)), ``word_pending`` is ``u_rate._05155_`` with its complement ``u_rate._05154_``, the inverted reset is ``net6343``, and ``credit_ok && space_ok`` is one inverted net, ``u_rate._05502_`` (AO21 ``u_rate._11295_`` at (232.6, 61.7)), through which every issue decision reads the credit. Five cells of ``spare_rate_01`` at (236.8, 57.6) do it: the DFF, an AO22 as the enable mux, an INV from QN to the state, an AND2 for the reset and an OR2 onto ``_05502_``. The AO22 runs 7.0 um to ``word_pending``, 41.1 um to ``capped`` and 4.5 um to the complement, the AND2 0.8 um to the reset, the OR2 7.1 um to the AO21 and 7.2 um onto the old route. The clock adds 4.5 um and the wires inside the cluster 7.8 um, 80.0 um in all. The clock is ``clknet_leaf_30__0005_`` of the rate gate, whose leaf buffer ``clkbuf_leaf_30__0005_`` is 4.5 um from the spare's CLK (the nearest of its 50 sinks 1.7 um). It is metal only. In r13's timing ``capped`` has 346 ps of setup, the join's paths 331 ps of setup and 78 ps of hold, and the flag's own output should keep about 55 ps of hold (its leaf at 157 ps, the captures at 182 to 184 ps, fast corner).
     - None needed. The cell list of the plan's table differs (S7).
     - the ECO's own run (timing, equivalence)
   * - S3
     - medium
     - The clocking rule joins a spare flop to the nearest leaf of its region's gated clock and counts it behind the root gate, but three regions hold other clocks. The input region has 1,247 ``clk_pix`` flops beside the 2,173 behind its gate, the rate region 157 ``clk_tl`` flops, and the register port only ``clk_cfg`` (338 flops, no region gate). The plan's own port and status fixes land there. For a status bit of the register port in ``spare_registers_01``, the nearest leaf is encoder 0's ``clkbuf_leaf_4__0001_`` at 2.6 um, while ``clkbuf_leaf_8_clk_cfg`` is 5.2 um away. For a ``tl_`` state bit in ``spare_rate_03``, the rule gives the rate gate's ``clkbuf_leaf_26__0005_`` (9.1 um), while the bit belongs on ``clk_tl`` (``clkbuf_leaf_7_clk_tl``, 2.0 um).
     - The plan's rule now takes the leaf of the clock that drives the flops around the fix: the region gate's tree for core logic, and ``clk_pix``, ``clk_tl`` or ``clk_cfg``, which have no region gate, for the pixel side, the transport port and the register port, each with the reset of its own domain. Only a flop on a region gate's tree counts behind the root gate.
     - none (the ECO's own run)
   * - S4
     - medium
     - The spare check of the layout figures fails on every layout after an ECO, and the plan gives no way to tell a used spare from a free one. S2 takes five cells of ``spare_rate_01``, whose 11 inputs leave the tie net and whose 5 outputs drive nets, so the check reports untied and driving spares. Renamed instead, the layout has 1,030 spares against 1,035 and the cluster is short of five kinds.
     - An ECO marks each spare that it uses by appending ``_used`` to its name. The spare check keeps a used spare in its cluster's kit, leaves its pins alone and counts it (``spare_cells_used``), while the free ones must stay tied and open.
     - layout figures (spare check); ``test-spares-used``, in which two marked spares with an input off the tie net and an output on a port net pass
   * - S5
     - low
     - A flop joined by an ECO is not only untested itself. Its state is unknown to the scan patterns, and it feeds scan flops. S2's flag gates ``credit_ok && space_ok``, through which 52 scan flops capture (the pacer's ``chunk``, ``words_left``, ``stage_kind``, ``in_packet``, ``turn``, ``packet_queue`` and ``stage_end``, and the queues' read pointers, memory address and enable, ``ready`` and credits).
     - The plan says so, and that a pattern through such a flop must set it by its reset first.
     - none (scan shift only is checked)
   * - S6
     - low
     - The plan says that the power run gives the spares' share, but the power breakdown has no group for them. Spare flops fall in registers and the other spares in combinational logic, the ties among its other cells.
     - The power breakdown has a group for the spare cells (``spare_*``), and counts the spare flops apart from the registers.
     - power breakdown on the release's sign-off
   * - S7
     - low
     - Wording. Twelve flops have an asynchronous set (``DFFASRHQNx1``, the four reset synchronizers and the four reset catchers), against "every logic flop ... synchronous". The register port's cells lie 20 um from a cluster on average in r14, not 13 um. The spare check measures the 10 um from the centroid of the cluster's own cells, because the k-means centre is not kept. The pacer row of the likely fixes leaves out the inverter from QN to the state and the gate that joins the flag to its condition, and with the pacer's active-high reset the AND2 needs the inverted reset (a NOR2 would need the mux output inverted).
     - Each sentence rewritten.
     - none

ECO 2 change review (release 2.2)
---------------------------------

The frame interrupt of release 2.2 (specification, Configuration and status
transfers; interface specification, Register port, Registers and Requests
that meet) was worked through release 2.1's routed layout (run r15) before
any ECO script, with the spare cell plan (implementation plan, Spare cells
(release 2.1)) as the rule for cells, clocks and resets. Synthesis left the
register port flat, so its nets were found by evaluating the netlist against
RTL terms on random register states. The change below was applied to the
register port cut out of the netlist, proved equal in the equivalence checker
(mode reset) to the register port with the release 2.2 RTL patch, run in the
simulator against the specification's cases, and timed at SS and FF in
OpenSTA with the sign-off's extraction and lumped loads for the edited nets.
Nothing was routed. The review's scripts (``find_nets.py``, ``eco_plan.py``,
``extract_port.py``, ``route_density.py``, ``timing.tcl`` and the testbenches
``tb_frame_irq.sv`` and ``tb_core_reset.sv``) are kept with their data and
the edit list outside the repository. Distances are Manhattan from pin to
pin, in um and die coordinates.

The snapshot strobe is ``u_registers._0681_`` with its buffers ``net3784`` to
``net3786``, and the next value of the copy's bit 0 is ``u_registers._0711_``,
the D of ``u_registers.frame_count[0]`` at (53.5, 79.5). Its exclusive OR with
the copy (``u_registers._0382_``) is the specification's cause whenever
``cfg_reset`` is low. Taking the cause there leaves ``status_data[90]``,
which the scheduler reads on ``clk_core``, without a new load. No net carries the write decode of
``IRQ_STATUS``. Its two halves (``_0421_``, write, and ``_0579_``, index 3)
meet only in the clears of bits 0 and 1, so a NAND3 joins them with
``request_data[2]`` (``_0537_``). The write decode of ``IRQ_ENABLE`` is
``_0620_``, with its complement ``_0619_``. A spare flop has QN only, so each
new flop takes the complement of its next value and its QN holds the bit, with
``cfg_reset`` built into D (``_0664_`` into an OR2, its complement ``net136``
into a NAND2). Both flops join ``clknet_leaf_4_clk_cfg``, whose BUFx12f
``clkbuf_leaf_4_clk_cfg`` stands 1.3 and 2.5 um from their clock pins and
drives 33 sinks (35 after). Four inputs of existing cells move:

* the D of ``u_registers.cfg_irq`` to an OR2 of its old net ``_0968_`` and the
  new term of bit 2
* input B of the NOR2 ``u_registers._1780_``, which makes ``cfg_rdata[2]``
  from the complement of the read value (``_0981_``), to an AND2 of that net
  and the inverted select of bit 2
* input E of the AND5 ``u_registers._1624_``, which brings ``index != ID`` into
  ``cfg_rdata[0]``, to the TIEHI of the cluster, so that no other bit of ID
  changes (``_0582_`` still makes ID's bits 17 to 30 through ``_1410_``)
* the D of ``u_registers.cfg_rdata[1]`` to an OR2 of its old net and
  ``net4191`` (read of ID, which passes 7.7 um from ``spare_registers_01``)

.. list-table::
   :header-rows: 1
   :widths: 24 30 34 12

   * - spare
     - role
     - inputs, output
     - wire (um)
   * - ``spare_registers_00_dff_0``
     - ``IRQ_STATUS[2]``
     - ``clknet_leaf_4_clk_cfg``, D from the OR2 below, QN ``eco2_status``
     - 1.6
   * - ``spare_registers_00_dff_1``
     - ``IRQ_ENABLE[2]``
     - ``clknet_leaf_4_clk_cfg``, D from the NAND2 below, QN ``eco2_enable``
     - 2.6
   * - ``spare_registers_00_xor2_0``
     - cause, bit 0 of the copy changes
     - ``_0711_``, ``_0382_``
     - 45.6
   * - ``spare_registers_00_nand3_0``
     - clear of bit 2, inverted
     - ``_0421_``, ``_0579_``, ``_0537_``
     - 5.8
   * - ``spare_registers_00_aoi21_0``
     - next status, inverted
     - ``eco2_status`` and the clear, or the cause
     - 5.3
   * - ``spare_registers_00_or2_1``
     - status reset into D
     - ``_0664_``, the AOI21
     - 2.2
   * - ``spare_registers_00_ao22_0``
     - enable mux
     - ``_0620_`` with ``_0537_``, ``_0619_`` with ``eco2_enable``
     - 15.7
   * - ``spare_registers_00_nand2_1``
     - enable reset into D
     - the AO22, ``net136``
     - 7.1
   * - ``spare_registers_00_nor2_1``
     - interrupt term of bit 2
     - the two D nets
     - 2.9
   * - ``spare_registers_00_or2_0``
     - join before the D of ``cfg_irq``
     - ``_0968_``, the NOR2; out to ``cfg_irq`` D
     - 31.6
   * - ``spare_registers_00_nor2_0``
     - index of ``IRQ_ENABLE``
     - ``_0567_``, ``_0423_``
     - 2.1
   * - ``spare_registers_00_ao22_1``
     - read select of bit 2
     - ``_0579_`` with ``eco2_status``, the NOR2 with ``eco2_enable``
     - 10.9
   * - ``spare_registers_00_inv_2``
     - read select, inverted
     - the AO22
     - 1.6
   * - ``spare_registers_00_and2_1``
     - read join of bit 2
     - ``_0981_``, the INV; out to ``_1780_`` B
     - 10.5
   * - ``spare_registers_00_tiehi_0``
     - constant one
     - out to ``_1624_`` E
     - 4.6
   * - ``spare_registers_01_or2_1``
     - ID term of bit 1
     - ``_1012_``, ``net4191``; out to ``cfg_rdata[1]`` D
     - 45.9

A row's wire runs to the spare's inputs, and from its output where that
drives an existing cell. The change adds 196.1 um (64.6 um on the 16 new
nets) and leaves 39.3 um of branches on the nets that lose a pin. The
longest joins are the OR2 of bit 1 on ``_1012_`` (30.7 um) and the two inputs
of the XOR2 from the copy's bit 0 (22.5 and 23.1 um), and the D of
``cfg_irq`` detours 30 um through the cluster. The edits are 16 new nets, 35
inputs cut from the two tie nets (each serves its own cluster alone) and 55
connections. The register port of the edited netlist equals that of the
release 2.2 RTL; the same check passes release 2.1's netlist against its RTL
and fails the edited netlist against release 2.1 and a copy of the edits with
the XOR2 on the copy's complement. In the simulator the edited netlist
matched the release 2.2 RTL on 2,621 cycles and passed 181 checks written
from the specification, including the four cases of the specification's list
and every address against release 2.1. First timing estimate, with the
constraint fix of E1:

====================== ============== ============= ============= ============
D of                   SS setup 2.1   SS setup 2.2  FF hold 2.1   FF hold 2.2
====================== ============== ============= ============= ============
``cfg_irq``            876.0          744.5         60.6          69.5
``cfg_rdata[1]``       3846.2         3755.2        63.8          96.6
``cfg_rdata[2]``       3807.4         3769.1        146.0         140.6
``frame_count[0]``     963.8          910.5         66.0          107.6
``IRQ_STATUS[2]``                     829.0                       44.0
``IRQ_ENABLE[2]``                     4181.1                      47.3
====================== ============== ============= ============= ============

Slacks are in ps. The paths from the snapshot are bounded at 1,176 ps, and the
new flops' worst hold is their own loop.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The constraints bound the snapshot (``u_scheduler.u_status.status_data*``) into the status copies, ``cfg_irq`` and ``irq_status`` by instance pattern, and the new status flop ``spare_registers_00_dff_0`` matches none of them. Its D takes ``status_data[90]`` through ``_0711_``, and that path is then timed as a synchronous ``clk_core`` to ``clk_cfg`` path with 8 ps between edges. It fails setup at SS by 646.2 ps and gets a hold check at FF that should not exist.
     - The ECO adds the flop, under its marked name ``spare_registers_00_dff_0_used``, to the takers of the status scheme in the constraints. Bounded at 1,176 ps like its neighbours it keeps 829.0 ps of setup.
     - sign-off ``slack`` at SS and FF on the ECO's layout
   * - E2
     - medium
     - The specification and the interface specification (Registers) define ``IRQ_STATUS.frame`` as set when a snapshot changes this side's copy of ``FRAME_COUNT``. The specification's own outcomes contradict that. A core reset alone from an even count other than 0, and a register-side reset alone with an even core count other than 0, change the copy and set nothing. The RTL patch and this change set the bit when bit 0 changes, so a test written from the definition fails on both resets.
     - Both documents define the bit by bit 0 (a snapshot whose ``FRAME_COUNT`` bit 0 differs from the copy's), which stands for one counted frame while the count advances at most once between two snapshots.
     - ``reset_core`` and ``reset_cfg``, which the release 2.2 testbench must extend to an even count other than 0
   * - E3
     - low
     - "From an odd count, the snapshot after the reset sets ``IRQ_STATUS.frame`` once" holds only if the odd count reached the register side. A core reset of the minimum length that lands before the snapshot of the odd count is captured drops that snapshot, and the copy keeps the even count. In a simulation of the release 2.2 RTL with the scheduler's status unit, the count went from 4 to 5 before a core reset held for 16 ``clk_core`` cycles. The bit stayed clear for a reset in the cycle after the count with the link idle, and for resets up to 25 cycles (29 ns) after it with a snapshot of another field in flight (27 of 82 runs).
     - The specification states the reset outcomes against the count that the register side last captured, and says that a count held for less than one handshake before a core reset is not signalled.
     - ``reset_core``, whose release 2.2 checks must compare with the captured count; the review's ``tb_core_reset.sv``
   * - E4
     - low
     - The change takes 15 cells of ``spare_registers_00`` and 48 new pin connections within 4.3 x 2.4 um, where routing is already dense. A 5 x 3 um window on the cluster carries 184.4 um of M3 from 132 nets in release 2.1, 44% of its tracks, against 31%, 33% and 31% in the windows west, north and south of it. The ECO's detailed route may detour or leave violations there, which the wire estimate does not show.
     - The ECO reads DRC and the routed lengths of the touched nets. Should the cluster not route, the four cells of the read of bit 2 come from the nearest cluster of another region, ``spare_input_03`` at (43.7, 95.9).
     - sign-off ``drc`` and ``slack`` on the ECO's layout
   * - E5
     - low
     - After the change ``spare_registers_00`` keeps one AND2, one NAND2, two INVs, the BUF, the NOR3 and the OAI21, and no flop, OR2, AO22, XOR2, NOR2, NAND3, AOI21 or TIEHI. The change fits its kit exactly. A later fix with a state bit in the register port would take ``spare_registers_01``, 120 um away at the north edge, or borrow ``spare_input_03`` (14.7 um from the cluster) or ``spare_scheduler_01`` (24.0 um).
     - The plan records the cells that release 2.2 used, and that further register port fixes borrow the nearest cluster of another region.
     - layout figures (spare check, ``spare_cells_used``)
   * - E6
     - low
     - Wording. The plan places the register port's cells along the north edge, but in release 2.1 nine in ten of its 1,126 cells lie west of x = 64.4 um and eight in ten between y = 73.6 and 159.1 um. Only the read data flops and the ports stand at the edge, with ``spare_registers_01``, while ``spare_registers_00`` sits in the column. The reset rule (an AND2 on the inverted reset, or a NOR2) assumes a flop whose output holds the bit. With ``DFFHQNx1`` the flop can take the complement instead, so that the reset drives D high (an OR2 with the reset, or a NAND2 with the inverted reset) and QN holds the bit with no inverter.
     - Each sentence rewritten.
     - none
   * - E7
     - low
     - The two flops have no scan enable, so every shift cycle clocks them from logic whose inputs are shifting, and the patterns cannot know their state. In capture, ``cfg_irq`` reads them through the new term unless the pattern writes ``IRQ_ENABLE`` with data bit 2 low or holds ``cfg_reset``, and ``cfg_rdata[2]`` reads them for index 3 or 4. The reset that makes them known passes the non-scan reset synchronizer and also resets every register port flop. So 10 of the 16 new cells (the flops, their next-state logic, the interrupt term and the decode of index 4) are reached only by patterns of several capture cycles, and the read join of bit 2 and the join before ``cfg_irq`` only in part. No fault count exists to measure the loss.
     - The plan says so beside the specification's note on the two flops.
     - scan shift (the 16 chains unchanged)

The ECO (run r16) made the change as worked above, with two departures. The
spares keep their names and are listed as used (``eco/eco2_spares_used.txt``),
because the sign-off's base-layer comparison takes a renamed cell as one
removed and one added; row E1's constraint therefore names
``spare_registers_00_dff_0``. The constant one for ``_1624_/E`` comes from
``spare_registers_00_inv_0``, whose input stays on the tie net, in place of the
TIEHI: the sign-off counts a cell with no connected pin as no cell, so the
TIEHI's first connection read as one cell added. Rows E2, E3 and E7 are
mended in the specification, E5 and E6 in the plan, and E1 in the
constraints. For E4, the routed change left no router marker, and its 35 nets
kept the other wires as they were.

Speed grade review (release 3.0)
--------------------------------

The 950 MHz grade (``clk_core`` at 1,052.6 ps with 31.6 ps of setup
uncertainty and 8 ps of hold, every other clock, port and pin as at 850 MHz)
was worked through release 2.2's routed layout before any change to the RTL
or the flow. We read the specification, the interface specification, the
implementation plan, the constraints note and the constraints, the RTL of the
units that the failing paths cross, and the run records of releases 2.0 to
2.2. The grade's timing is ``scripts/grade_timing.tcl`` on the sign-off
netlist and extraction of ``replay_compressor_eco2`` (commit 4f015f8): setup
at SS for every endpoint within 1,200 ps at 1,052.6 and at 1,176 ps, the
memory outputs apart, and hold at SS and FF within 20 ps, grouped with
``scripts/grade_summary.py``. The review's own scripts and their outputs are kept outside the repository:

* ``grade_tables.py``, ``class_tables.py`` and ``crossing_schemes.py`` group
  the grade's endpoint tables by class, unit, register, clock pair and
  crossing scheme.
* ``vt_trial.tcl`` runs OpenSTA on the same netlist, extraction and
  constraints. It moves every RVT and LVT cell on the worst path to each
  failing endpoint to its SLVT twin, which has the same footprint, and times
  again, for four rounds at SS. It ran once with the flops included and once
  on logic cells only. Each swap list was then timed for hold at FF.
* ``path_detail.tcl`` reports the clock arrivals of the worst paths and the
  reset bounds that the endpoint table hides behind ``rst_core_n``.
* ``power_950.py`` splits the sign-off's instance power report of release 2.2
  by threshold voltage and scales it to 950 MHz, and ``leakage_ratio.py``
  reads each cell's mean leakage at TT from the libraries.

The grade's table of the 40 worst paths at 1,052.6 ps came out empty, and its
log stops after the memory outputs. The path figures below are those of the
grade's 30 ps run at the same period (20 paths) and of ``vt_trial.tcl`` before
any swap (40 paths), which agree to the tenth of a picosecond. Nothing was
synthesized, placed or routed, and no sizing or buffering was tried in the
timer. One endpoint is not a fault of the grade. The status flop
``spare_registers_00_dff_0`` exists only in release 2.2's ECO, and its bound
(row E1) is not in release 3.0's constraints, where the frame interrupt's
flops are RTL registers. It is timed there as a synchronous ``clk_core`` to
``clk_cfg`` path (-657.8 ps) and is left out of every figure below.

Setup at SS by path class (memory outputs from their own table):

============ ========= ======= ============ ============ ============
class        endpoints failing worst at     TNS at       worst at
                               1,052.6 (ps) 1,052.6 (ps) 1,176 (ps)
============ ========= ======= ============ ============ ============
in_region    34,023    88      -60.0        -2,209.8     +59.7
port         434       0       +63.1        0            +121.1
across       3,526     0       +112.4       0            +232.1
memory_in    1,492     0       +140.2       0            +259.9
gate_enable  20        0       +389.9       0            +509.6
crossing     431       0       +552.5       0            +675.9
memory_out   744       0       +618.4       0            \-
============ ========= ======= ============ ============ ============

Every failing endpoint is register to register inside one region, in three
units: the scheduler (41 endpoints, -60.0 ps, TNS -1,158.5 ps), encoder 0
(28, -57.7 ps, -637.7 ps) and encoder 1 (19, -43.4 ps, -413.6 ps). A
``clk_core`` path loses 119.7 ps between the grades (123.4 ps of period less
3.7 ps of uncertainty). Endpoints under 30 ps number 292, and under 100 ps
889. The 20 worst paths have 17 to 38 levels and 900.9 to 979.7 ps of cell
delay against 1.9 to 10.7 ps of wire, so placement has almost nothing to
give. They fall into three kinds of logic:

================= ===== ======= ====== ======= ============= ======================================
family            paths failing worst  levels  RVT/LVT/SLVT  endpoints
                  in 20         (ps)           on a path
================= ===== ======= ====== ======= ============= ======================================
list absorption   7     27      -60.0  27, 28  1/10-11/15-16 ``u_list.age``, ``r0``, ``c1``, ``dirty_1_valid``
predictor stage 1 10    43      -57.7  17-26   1-12/5-22/0-7 ``u_predictor.stage_rounded``
frame cost        3     6       -43.4  37, 38  0/2-3/34-36   ``u_select.frame_cost``
================= ===== ======= ====== ======= ============= ======================================

Outcome of the SLVT trial at SS (failing endpoints, worst slack):

=================== ============== ================== ==================
family              release 2.2    flops and logic    logic only
                                   (1,003 cells)      (957 cells)
=================== ============== ================== ==================
list absorption     27, -60.0 ps   7, -10.4 ps        12, -17.0 ps
predictor, enc. 0   24, -57.7 ps   0, +4.7 ps         0, +4.6 ps
predictor, enc. 1   19, -43.4 ps   0, +0.3 ps         0, +0.2 ps
frame cost          6, -43.4 ps    0, +12.0 ps        4, -31.9 ps
the other families  12, -35.8 ps   0, +2.3 ps         1, -1.2 ps
all                 88, -60.0 ps   7, -10.4 ps        17, -31.9 ps
SLVT share          2.15%          3.12%              3.07%
worst hold at FF    +11.8 ps       +0.1 ps            +11.8 ps
=================== ============== ================== ==================

The SLVT share here is of the 103,665 placed cells. The layout figures count
2.0% of 110,122 cells. Round 4 of the first trial gained 1.6 ps, and rounds 2
to 4 of the second gained 0.2 ps on the worst path, so both trials had run
out of cells to move.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The building list's absorption step fails at 1,052.6 ps on 27 endpoints, all launched by ``u_scheduler.u_list.r0[3][0]``: 21 ``age`` bits (-60.0 ps, TNS -763.3 ps) and six bits of ``r0``, ``c1`` and ``dirty_1_valid`` (worst -15.3 ps). The path reads the probed slot through ``dirty_0``, compares it with all eight slots, takes the first hit, orders the two candidate pairs (``take_1``), selects the hit entry, takes the larger age and decodes ``absorb_low`` into the slot write, in 27 levels, most of them AO and OA gates (944.6 ps of cells, 9.6 ps of wire, 15 of 27 cells already SLVT). The SLVT trial stalls at -10.4 ps (7 ``age`` endpoints) with flops moved and at -17.0 ps (12) with logic only, which is all the flow's repair may do because ``SDF*`` is on its don't-use list. No VT or placement closes this class, and no sizing was tried.
     - RTL at the cause. Register the absorption pair (``absorb_low``, ``absorb_high``, ``take_1`` and the selected hit entry) and apply box, age and valid in the next cycle, so that an absorption takes two cycles. The end-of-frame work (at most 1,876 cycles in every case searched) then grows by one cycle for each absorption, against 9,500 cycles of the 10 us blanking at 950 MHz.
     - bench runs ``many_regions`` (disjoint rectangles), ``workload``, ``late_abandon`` with the end-of-frame cycle count read against the specification's figure; sign-off timing of release 3.0 at both grades
   * - G2
     - high
     - The predictor's first stage fails in both encoders: 43 ``stage_rounded`` endpoints, -57.7 ps (encoder 0, TNS -606.7 ps) and -43.4 ps (encoder 1, -413.6 ps). The paths run 8 to 12 full adders in series, the three-input sums of the rounded residual, after either the quantizer's decode (from ``l_item[38]``, the parity that selects ``quant_odd`` or ``quant_even``, then ``half`` and ``step_mask``) or the left neighbour. Most of their cells are RVT or LVT (10/7/5 on the worst). The left neighbour closes a two-cycle loop whose first stage has -55.3 ps and whose second (``stage_rounded`` to ``left_pixel``) has +4.6 ps, so moving the stage boundary cannot close it. The logic-only SLVT trial closes the class at +4.6 and +0.2 ps, with ``left_pixel`` at +4.5 ps and ``r_sizes`` at +2.5 ps.
     - Layout: SLVT and sizing on the stage's adders (683 of the 957 cells of the logic trial lie in the encoders). RTL, to gain margin: register ``loop_quant`` with its ``half`` and ``step_mask`` one stage earlier, as ``plane_base`` is, which takes the parity multiplexer and the shifter off the paths from ``l_item``. The loop through ``left_pixel`` is left as it is.
     - sign-off timing of release 3.0 at both grades; equivalence of the synthesis with the RTL; bench runs with the model's decoder checking every packet
   * - G3
     - high
     - The frame cost fails on six ``frame_cost`` bits (-43.4 ps, TNS -193.5 ps) from ``lines_odd[0]``. The path is 37 to 38 levels with 34 to 36 cells already SLVT, three 33-bit carry chains in one cycle: ``mul_prod - frame_odd``, then the two shifted copies of ``lines_segments``. Its two flops are RVT scan flops (108.1 ps from clock to ``QN``, 30.8 ps of setup). The trial reaches +12.0 ps only by moving those flops to SLVT, and with logic only it stays at -31.9 ps (4 bits). The flow's repair may not swap a scan flop (``SDF*`` is on its don't-use list), so a flop keeps the threshold voltage that synthesis gave it.
     - RTL at the cause. ``lines_segments`` does not change during the frame-rate loop, so its 1,152 multiple can be loaded into a register once after the last row's fit (state ``S_FRAME_A17``). Each rate step then takes one subtraction and one addition, with no extra cycle.
     - bench runs ``narrow_grant``, ``unfit_list`` and ``grant_change`` (the fitted rate and the list's bit rate); sign-off timing of release 3.0 at both grades
   * - G4
     - medium
     - Twelve other endpoints fail: the list's ``size_box`` (4, -35.8 ps), where the scan and apply steps share the read multiplexers behind a state decode, the selection's ``tk_tiles`` (2, -26.8 ps) and ``product`` (2, -22.1 ps, a 9 x 8 multiplication in one cycle), encoder 0's ``r_sizes`` (3, -10.3 ps) and ``credits`` (1, -9.5 ps). The trials close all of them, but thinly: ``product`` at +2.3 ps, ``tk_tiles`` at -1.2 ps with logic only, and ``mul_prod`` (never failing) at +0.6 ps before and after.
     - Layout: SLVT and sizing in the repair. Sizing is still open on these paths, for example ``rebuffer8793`` (``BUFx2_ASAP7_75t_R``) on G1's path, which drives 11 loads with a 97.8 ps slew and takes 77.7 ps.
     - sign-off timing of release 3.0 at both grades, with the flow's 10 ps setup margin held on these families
   * - G5
     - medium
     - Hold after the swap. Hold does not depend on the period, so the grade keeps release 2.2's +11.8 ps at FF (``history_hash[0]/SI``), and nothing is under 20 ps at SS. With the trial's 1,003 cells (119 of them flops) the worst hold at FF falls to +0.1 ps (``u_encoder_0.m_pixels[71]/SI`` from the moved ``r_sizes[6]``), with 14 endpoints under 10 ps (none before) and 145 under the flow's 15 ps margin (94 before). The faster clock-to-``QN`` of a moved flop reaches the next scan input with no logic between. The logic-only swap (957 cells) leaves hold as it was: +11.8 ps, and 94 endpoints under 15 ps.
     - Keep the flops at their threshold voltage, which G1 and G3 allow once they are fixed in the RTL, and swap logic only. Where a flop must move, the hold repair on the global routes pays for its scan input with delay cells, and the cells are counted against the goal of 110,000.
     - sign-off timing of release 3.0 at FF for hold in both modes; the layout figures (cells other than spares)
   * - G6
     - low
     - The trunk's skew at SS (54.5 ps) is 5.2% of the 1,052.6 ps period against 4.6% of 1,176 ps, and the 70 ps release target and 80 ps limit are 6.7% and 7.6% of it. On the worst paths the clock arrives 6.9 ps (frame cost), 15.3 ps (list) and 16.1 ps (predictor) later at the launching flop than at the capturing one after reconvergence, so a tighter trunk could give at most that much. Insertion (325.8 ps, target 340.5) enters only the gate enables, which keep +389.9 ps.
     - None. The trunk and its limits stay as they are, and skew is not spent on these paths.
     - trunk report at SS and FF on release 3.0's layout
   * - G7
     - low
     - Every crossing bound is the faster clock's period. Those with ``clk_core`` on either side tighten from 1,176 to 1,052.6 ps (123.4 ps): the input FIFO pointers and words, the output FIFO pointers, far-seen and catcher levels and words, the core configuration and status handshakes, and the resets ``rst_core_n`` to all three of its capturing clocks, ``rst_pix_n`` and ``rst_tl_n`` to ``clk_core`` (+880.6 and +975.9 ps, both hidden in the grade's table behind ``rst_core_n``). ``clk_cfg`` with ``clk_pix`` stays at 2,105 ps, ``rst_pix_n`` and ``rst_tl_n`` in their own domains at 2,105 and 1,600 ps, and ``rst_cfg_n`` at 5,000 ps. The least slack is +552.5 ps (FIFO words into ``read_word``), and every synchronizer first stage has 827.9 ps or more. The reason of each bound still holds, because a FIFO word is read two core cycles after its pointer and handshake data is held while its request is high. The first stages on ``clk_core`` lose 123.4 ps of resolution time, which no library figure lets us turn into a failure rate. The constraints note (Crossing bounds) gives 1,176 ps as a fixed value.
     - The constraints note states the bound as the faster clock's period of the grade, 1,052.6 ps at 950 MHz, without changing a constraint.
     - sign-off timing of release 3.0 at both grades; the crossing check
   * - G8
     - low
     - Ports keep their budgets except the ``clk_core`` scan ports, which get half the period in ``func``. ``scan_in[0]`` into ``u_encoder_1.d1_item[3]/SI`` drops from +121.1 to +63.1 ps (58.0 ps lost). The memory inputs (+140.2 ps), memory outputs (+618.4 ps), the paths across region gates (+112.4 ps) and the gate enables (+389.9 ps) all have margin.
     - None. A new layout keeps the scan input buffering of release 2.2.
     - sign-off timing of release 3.0 at 950 MHz
   * - G9
     - low
     - Power at 950 MHz. Release 2.2's 59.31 mW at the workload splits into 33.97 mW of internal and switching power, 1.34 mW of leakage (1.29 mW of it in the memories) and 24.0 mW of stated memory power. Scaling the dynamic part by 950/850, keeping leakage and taking the stated power of the 950 MHz limits (26.87 mW) gives 66.18 mW against the 80.0 mW goal. IR drop scales with it to about 0.97% (limit 3%). The libraries give SLVT about 10 times the leakage of LVT and 97 times that of RVT at TT (median over 202 cells). The trial's swaps add 0.014 to 0.016 mW, and moving RVT cells up to the 25% budget would add about 0.29 mW. Idle-to-load goes from 4.60% to 4.59% by the same scaling, and to about 5.3% at the full budget (limit 15%). Scaling every dynamic term by the frequency is pessimistic, because the pixel rate sets the memories' enabled edges and the regions' busy cycles.
     - None.
     - power figure at 950 MHz on release 3.0's layout; IR drop; idle-to-load measurement
   * - G10
     - low
     - Wording. The implementation plan begins with 850 MHz only, and its Clocking section derives the gate-enable budget at 1,176 ps (about 790 ps at a region gate and 670 ps at the root gate). At 1,052.6 ps these are about 670 and 550 ps.
     - The plan states both grades, and the enable budget at the 950 MHz period that the layout is built against.
     - none

The rows were met in release 3.0's layout (runs r18 and r19) as follows:

* G1 to G4. Synthesis against the 950 MHz period restructured the failing
  logic, and the first layout built that way met the grade with no RTL
  change: +60.8 ps of setup at SS in the sign-off's timing group (run r18,
  trial a), against -60.0 ps for release 2.2's netlist. The RTL fixes of G1
  and G3 were therefore not made. Release 3.0's worst setup paths are again
  the predictor's and the frame cost's (see the README's targets for the
  sign-off figures of both grades).
* G5. The repair left 98.7% of the flops at RVT (224 LVT and 37 SLVT of
  20,129 in run r19). Hold at FF was lowest on the ``pix_data`` input paths
  (a port buffer into ``u_input.u_position.in_data``): 5.1 ps in trial a and
  8.6 ps in trial b. The ECO stage now mends the routed layout up to the
  15 ps hold margin whenever its worst hold is under that (trial c).
* G6. The trunk keeps its plan. Its stretch length went from 90 to 75 um,
  because at 90 um one region gate got a single buffer, arrived 40 ps late
  and pulled the others and the leaves after it (346.2 ps at SS in trial a,
  over the 340.5 ps target).
* G7 and G10. The constraints note and the plan state every bound and
  budget at both grades.
* G8 and G9. Covered by the sign-off of both grades and the power figures.

Portrait derivative review (release 3.1)
----------------------------------------

The draft plan for the portrait derivative (the outline turned by 90
degrees, plan section Portrait derivative) was worked through by hand
against the requirements and release 3.0's layout before any layout was
built. That review found rows D1 to D3. A second review then took the
specification, the plan and the first placement of the portrait floorplan
(run r20, trial p1) and worked the derivative through before the clock tree
and routing, against release 3.0's placement and routed layout (run r19). It
read the implementation plan, the outline, pin list, grid and feed points of
both layouts, measured the placed DEFs by script and timed both placements
at SS with the 950 MHz constraints and placement parasitics, and read the
clock tree and global route reports of the same trial. It found rows D4 and
D5. Distances are Manhattan, in um and die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - The trunk's farthest gate. Release 3.0's farthest region gate, encoder 0's, lies about 199 um from the root gate in three 75 um stretches and arrives at 122.9 ps. In the portrait die encoder 0's leaves centre about 215 to 221 um north of the root gate, and any offset in x takes the reach past the 225 um of three stretches. A fourth stretch gives about 154 ps at 230 um. With the other gates padded to it and release 3.0's leaf trees of up to 193 ps, the latest leaf reaches 341 to 347 ps, over the 340.5 ps release guard, and 353 ps at 260 um, over the 350 ps limit.
     - Every tap within three stretches. Encoder 0's line buffers and cache copies stand at the east end of the north band, so that its logic lies over the middle of the die, north of the root gate, and its start region reaches 10 um into the middle band. The memories of the north band are turned upside down (MX, R180), so that their clock pins face the region gates. The plan fixes each gate's distance, stretch count and arrival (plan, Portrait derivative, Trunk), with the leaf trees budgeted at 340.5 - 127 - 5 = 208 ps.
     - the clock tree stage's trunk on the first placement; trunk report at SS and FF on the routed layout
   * - D2
     - medium
     - The core is not a whole number of rows: 262.926 / 0.270 = 973.8. Rounded to 974 rows with 2.16 um margins, the die becomes 267.300 um tall and 51,024.9 um2, which fails the locked ``die_height_um`` and ``die_area_um2`` goals. 973 rows with the same margins give 267.030 um, which fails too.
     - The die stays 190.890 x 267.246 um and the core is 973 rows (262.710 um), with 2.160 um margins west, east and south and 2.376 um north. The outline's description gives the die and the core, and the floorplan script sets them apart, each as given.
     - the sign-off's goals on the die figures; floorplan check in CI (outline)
   * - D3
     - medium
     - Two 84 um macro bands and a 95 um middle band fill the 263 um core, so no room lies between an encoder's macros and the middle band. The north band has 9,602 um2 beside its five macros against about 9,000 um2 that encoder 0 needs at the flow's placement density. With the rate buffer there too it would need 110%.
     - The rate buffer stands in the south-east corner, and each encoder's start region is its outer band plus a strip of about 10 um of the middle band. The placer may take cells out of a region, since regions only guide its start.
     - placement density and global route overflow of the first placement; floorplan check in CI
   * - D4
     - high
     - Encoder 1's two cache copies stand R0 at x = 102.16 um, so their pin edges (416 signal pins) face west onto the back of encoder 1's odd line buffer at 89.88 um. That leaves 12.28 um of channel against 15 um, and 8.28 um of rows inside the halos. The floorplan check fails on both copies (2 misses). The same gap is the middle of the south edge. It holds the ``clk_core`` and ``rst_core_n`` pins (x = 95.0 and 96.0 um), the root gate's site, the start of the trunk and the caches' four clock gates (x = 98.6 to 98.9 um). In the first placement it already holds 1,768 cells at 54% of its area in y = 2.2 to 60.2 um (1,487 of encoder 1, 224 repair buffers). Release 3.0's caches face 65.74 um, and the gap at the middle of its south edge is 65.74 um wide. This is the failing case of R10 again.
     - Turn both copies MY in place (x = 100 um in the core), as release 3.0 has them. Their pin edges then face east into encoder 1's datapath (its leaves centre at x = 115.2 um), with 61.5 um to the rate buffer's pin edge, and their clock gates move to the east side with the clock pins. The 12.28 um between the two macro backs is then left to the south-edge pins, the root gate and the trunk. The outline's note that every pin edge faces 15 um then holds.
     - floorplan check in CI (channels); trunk report at SS and FF (root gate within 60 ps)
   * - D5
     - low
     - The trial tree that covers the trunk (rows R9 and V1) does not build the trunk, so its figures cannot show the stretch counts or the gate arrivals. On the first placement it reads the scheduler and rate gates at 189.6 and 190.6 ps (over the 180 ps limit), the input gate at 178.0 ps and ``clk_core`` at -72.9 ps. The reason is that it lets the tree builder drive the region gates from the root gate. The clock tree stage builds the planned trunk of 75 um stretches on the same placement and gives 114.0 to 125.9 ps (11.8 ps apart), leaves at 295.7 to 317.2 ps and 58.9 ps over every core clock pin with the memories. The two disagree gate by gate (encoder 0: 142.7 ps in the trial, 125.9 ps on the trunk).
     - The trial builds the trunk as the clock tree stage does (root gate, taps at the leaf centres, 75 um stretches, pads) before its leaf trees. Or the plan names the clock tree stage's trunk report on the first placement as the trial.
     - trunk report at SS and FF on the first placement and on the routed layout

The following was worked on the first placement and found within budget, so
it has no row:

* Macro fit, halos and the other channels. All ten macros are inside the core
  with 2 um keep-outs, in R0, MY, MX or R180 only. The other eight pin edges
  face 21.28 um (the line buffer pairs) or more, and every memory clock pin
  lies on the side of its band nearest the middle.
* Pins. Every pin is on its track. The densest edge is the ``tl_`` group (134
  pins in 12.8 um, two tracks a pin), as in release 3.0. The north edge has
  119.9 um clear of the macros that touch the top of the core. Mean distance
  from a pin to its logic is 34.6 um for ``pix_`` (40.4 in release 3.0), 15.2
  um for ``tl_`` (17.9) and 129.3 um for ``cfg_`` (168.6).
* Data flow. The FIFO read word and its three copies take 6,924 um of
  half-perimeter wire, against 10,067 um in release 3.0. Encoder 0's queue
  words to the rate buffer take 2,538 um with 43 repair buffers (626 um and 4
  buffers in release 3.0) and keep +292.7 ps. Encoder 1's take 607 um (505 um)
  and keep +268.0 ps. The rate-control loops' registers take 1,772 and 1,526 um
  (1,463 and 1,592 um). Their worst placement estimates are +25.4 and +30.9 ps
  from the quantizer into the predictor (+57.1 and +48.8 ps in release 3.0),
  with about 5 ps of wire on the path. ``clk_core`` has +11.7 ps, against
  +7.4 ps in release 3.0's placement.
* Trunk. The leaf centres lie 211.0 um (encoder 0), 186.0 um (rate), 185.1 um
  (input), 144.0 um (scheduler) and 80.0 um (encoder 1) from the ``clk_core``
  pin, so every gate is within three 75 um stretches. Encoder 0 needs 70.3 um a
  stretch against 66.2 um in release 3.0, which gives about 123 to 126 ps (the
  trunk report has 125.9 ps). The scheduler and encoder 1 take two stretches
  and are padded to within 12 ps. The latest leaf (317.2 ps) keeps 23.3 ps
  under the 340.5 ps guard, and the skew over every core clock pin is 58.9 ps,
  against 50.4 ps in release 3.0 (guard 70 ps). With the trunk report's
  arrivals put into the placement estimates, the enables keep about 548 ps of
  setup at the root gate and 657 to 664 ps at the region gates. Release 3.0
  keeps 547 and 654 to 668 ps by the same arithmetic.
* Power grid. There are 20 ``VDD`` and 15 ``VSS`` feed points (24 and 20 in
  release 3.0). ``VSS`` has no column east of x = 138.16 um, so the north-east
  corner of the core is 88.3 um from its nearest ``VSS`` point (63.8 um at
  worst in release 3.0), and the north edge is 37.7 um from the last row. A
  resistive model of the M8 and M9 mesh with the placed cells and the stated
  memory power at 950 MHz gives 1.54 and 1.56 times release 3.0's mesh drop
  for ``VSS`` and ``VDD``, worst at that corner. Scaled to release 3.0's
  sign-off (7.9 and 7.4 mV), the estimate is 12.2 mV (1.74%) and 11.6 mV
  (1.65%) against 3%. The most that one point carries is 8.8 mA on ``VSS``
  (7.4 mA in the portrait plan), under the 10.2 mA that the integration notes
  ask of each landing.
* Spares. There are 45 clusters and 1,125 cells in the counts of release 3.0.
  A region's cells lie 12.6 to 14.3 um on average from their nearest cluster,
  and 95% of them within 20.6 to 24.9 um (release 3.0: 12.7 to 14.6 and 21.9 to
  30.8 um).
* Scan. The 16 chains keep release 3.0's lengths. Each chain's first flop lies
  82.7 to 331.5 um from its ``scan_in`` pin (3,234 um in all, 3,542 um in
  release 3.0), and the last flop 20.1 to 314.8 um from ``scan_out`` (2,835 um,
  against 2,439 um). The placement estimate of ``scan_out[0]`` has +14.7 ps
  (+174.6 ps in release 3.0), because 304 ps of unbuffered wire is left behind
  the output buffer. The clock tree stage buffers every port, and the trial's
  global route reads ``clk_core`` at +22.0 ps.

The second review did not check:

* hold at either corner, timing at FF, and any timing with a built tree or
  routed parasitics of our own (the clock tree and global route figures above
  are the trial's own reports)
* the trunk at FF, and the trunk report of the routed layout
* the sign-off's IR drop. The figures above come from a mesh model and
  leave out the M5 and M6 paths and the chip's grid.
* detailed routing, DRC, antennas and the pin access of the north-edge pins
  that stand in line with M5 straps (7 of 113, against 9 in release 3.0)
* the scan shift simulation, the power figure and the idle-to-load ratio

The rows were met in release 3.1's portrait layout (runs r20 and r21) as
follows:

* D1. Every tap lies within three stretches: encoder 0's 210.2 um from the
  root gate, arriving at 122.2 ps in the clock tree stage, against 122.9 ps
  for release 3.0's farthest gate at 199 um. No fourth stretch was needed,
  and the leaf trees stayed under their 208 ps budget (see the README's
  targets for the trunk report of the routed layout at SS and FF).
* D2. The die is 190.890 x 267.246 um and the core 973 rows; the sign-off's
  die goals and the floorplan check pass.
* D3. The global route had 68 tracks over the adjusted capacity before
  repair and 64 after, against 570 and 555 in release 3.0's layout, and the
  placement 5% less wire.
* D4. Encoder 1's cache copies stand MY at x = 105 um in the core, their
  pins facing east into the datapath, which leaves 17.3 um between the backs
  of the line buffer and the caches for the south-edge pins, the root gate
  and the trunk. The floorplan check passes (trial p4 on).
* D5. The plan names the clock tree stage's trunk on the first placement
  as the trial trunk. The tree builder's trial target stays in the flow as
  it was, and no trunk is judged on it.

Selection change review (release 3.2)
-------------------------------------

The change of the selection in release 3.2 (specification, Scheduler) was
worked through in the reference model as it was made (row C1). A second
review, by a reviewer who had no part in the change and was given the
requirements, the plan, the specification, the model and the RTL, then
worked cases through the new rule to break it. It built three random cases
from the model whose selections take the second visit, ran them on the RTL
in the testbench, and ran a frame loop of the model's insertion and
selection against the bound with both the specified and the RTL's update of
the scan position. It found rows C2 to C4. It found the proof sound under
its premises, the row cost and segment count of the second visit's first
piece, the remainder's order and ages, the scan tile search (the model's and
the RTL's agree on every branch, wrap-around included), the scan reset, and
``list_pending`` and ``LIST_INFO``. It did not check a change of ``W`` or
``H`` in the RTL (the model refuses one), a redo or a late frame together
with a second visit, the end-of-frame duration, or any run at 950 MHz. The starving input, and a second one in which a
run dirty in every frame holds back a younger rectangle in its row (W 1,024,
H 128, ``B_line`` 7,000 bits), were run through the model before and after
the change (never sent in 12 and 20 frames before, sent by frames 3 and 6
after). A randomized run of the model's insertion
and selection (windows of 2 to 1,920 pixels by 1 to 768 lines, budgets from
2,240 bits, up to 12 changed rectangles a frame, so that least-area merges
and absorption occur) measured every dirty tile's wait against ``T``. The
testbench compared the RTL with the model on every case and on that input.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - W 128, H 192 and ``B_line`` 4,063 bits (one tile and one segment fit a row, two tiles do not). After the full update, tiles (row 1, column 1), (row 2, column 0) and (row 2, column 1) change in every frame. The changed run (column 1, row 1) extends the rest of row 0, absorption rebuilds the whole-window box with the older age, and step 3 admits (column 0, row 0) again in every frame. Tiles (row 0, column 1) and (row 1, column 0), never changed again, are not sent in 12 frames against a bound of 7. Row L2's narrowed bound covered them. The cause is general: an extension or least-area merge followed by absorption can cover admitted tiles and carry the older age, and a rectangle that stays dirty in every frame keeps its age and holds back a younger one in the same row.
     - A scan position over the window. The selection finds the first tile of the list at or after it and, when the oldest-first visit misses that tile, visits its rectangle from that tile first. The scan position then moves past it. A tile leaves the list only by being admitted, so every dirty tile, made dirty again or not, is sent within ``T`` frames (tiles in the window), late frames added. Alternatives considered: clipping each inserted run against the list, which still leaves least-area merges and absorption free to cover admitted tiles; a split that leaves one remainder piece (a column band over all rows), which cannot be rebuilt from its own pieces but can be by merges with new runs; a second rectangle or age per slot marking the part that carries the old age, which costs a rectangle and an age for each of the nine slots (234 flops) and cannot keep both marks when two slots of the same age merge. None of these gave a bound that could be proved for adversarial merges. The scan position needs 11 flops and a trial visit, and leaves the selection unchanged wherever the oldest-first visit admits the scan tile, which is every case of the testbench.
     - starved_tile; the testbench's cases at both grades (unchanged expected output); the randomized model run (longest wait 0.99 ``T``; the same run on the previous rule breaks ``T``), not kept as a run
   * - C2
     - high
     - W 256, H 256, ``B_line`` 5,190 bits. The selection after frame 2 finds the scan tile (row 1, column 2) below the scan position (row 0, column 3). The specification moves the scan position to (row 1, column 3); the RTL moved only the column and kept row 0, so the next selection took (row 0, column 2) as its scan tile and coded another list than the model's (``half 1 packet 192: received header ...0400030008..., expected y 64``). In a frame loop of the model with the RTL's update, a tile waited 58 frames against ``T`` = 16.
     - RTL at the cause: the scan position takes the scan tile's row as well as the next column.
     - scan_later_row and scan_three_rows (both fail on the previous RTL at their first selection after such a move)
   * - C3
     - medium
     - Row C1 named starved_tile before that case was in the testbench, and no case of the testbench took the second visit with the scan tile in a later row, so C2 was not reached.
     - starved_tile is in the regression testbench, with two cases whose model runs must move the scan position to another row (the generator refuses them otherwise). The sign-off's locked testbench plays none of the three.
     - starved_tile, scan_later_row, scan_three_rows
   * - C4
     - low
     - W 128, H 192 (``T`` = 6). A tile found in frame 0 and still waiting when a pixel reset comes after frame 4 is found again by the full update of frame 5 and may be sent as late as frame 11, where the bound as written said frame 6. Its first proof fact, that a tile leaves the list only by being admitted, does not hold across a reset or a change of geometry.
     - The specification states that the bound starts again from the full update that follows a core, pixel or transport reset or a change of ``W`` or ``H``. No change of logic.
     - reasoning only; the testbench's send bound is judged only in cases without resets
