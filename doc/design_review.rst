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
     - Open in release 2.0, whose trunk report passes at 80.0 ps. The floor must be read from the leaves' arrivals after the last pad of the leaf trees, with a guard that covers routing (20 ps), and then needs a new layout and sign-off.
     - trunk report (skew of all core leaves); the clock tree stage's report (memory branches)
