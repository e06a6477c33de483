Verification plan
=================

The block is verified by one self-checking testbench, ``tb/replay_compressor_tb.sv``,
that drives the ports alone and compares every transport word with the
packets that the reference model (``model/``) computes from the
specification. The model writes one folder for each case into
``tests/cases/``; ``make model`` regenerates them.

Clocks in the testbench: ``clk_core`` 1.176 ns (1.053 ns at the 950 MHz
grade, with its own cases), ``clk_pix`` 2.105 ns, ``clk_tl`` 1.600 ns and
``clk_cfg`` 5.000 ns, all started with unrelated phases. The run named ``workload`` is the sustained workload that gives the
activity for power.

Runs
----

Each run of the testbench plays one or more cases (``+test=NAME`` or
``+test=NAME+NAME``), each from a reset of all four domains. The sign-off
command takes at most twelve runs, so ``reset_core`` shares a run with
``reset_pix``, and ``reset_tl`` with ``reset_cfg``.

The sign-off's testbench is the locked one, and it plays the eighteen
locked cases. The cases from ``both_halves_burst`` on (release 3.2's seven
and those added since) need stream events, a pixel clock per case and
checks that the locked testbench does not have, so they run in the regression testbench,
``tb/replay_compressor_regression_tb.sv``: the locked testbench with those
additions, which plays every locked case the same way. ``make
bench-probes`` and ``bench-probes-950`` (in CI) play it, inside the probe
wrapper below, over the sign-off's twelve runs with each new case added to
the run named in its row.

==================== ===============================================================================
case                 what it shows
==================== ===============================================================================
workload             a 3,840 x 64 stripe at 475 MHz with ``pix_valid`` high in every cycle, coded as
                     a full update; ``FIGURE pixel_rate_mpps``; then an idle stretch with ``clk_pix``
                     stopped, a one-word wake, and ``FIGURE max_wake_cycles`` from ``WAKE_CYCLES``
basic                short frames of eight columns a half with a window offset, gaps in ``pix_valid``
                     inside the window, changing tiles, register accesses and a window moved between
                     frames; every packet compared
many_regions         more than 8 dirty regions in one frame of 19 tile rows: merging, absorption and
                     disjointness, with rectangles below tile row 16
narrow_grant         full-width rows at a grant below 15 Gbit/s (review R1) and a first frame after
                     reset that does not fit at 8 bits per pixel (R3): split, oldest first, the
                     send bound
backpressure         ``tl_ready`` held low through an update of two rectangles (R2): signatures stay
                     right, abandoned rows are sent again, each rebuilt from its own columns
pending_idle         ``clk_pix`` stops after a changed frame (R4): status, interrupt, one more frame
grant_change         the grant lowered in mid-frame (R5); then a blanking of 0.13 us after frame 4,
                     shorter than its selection, so frame 5 must code nothing and frame 6 the
                     list selected after frame 4
late_abandon         ``tl_ready`` held low through frame 2, which abandons both its rows, and a
                     blanking of 53 ns after it, so frame 3 starts before the redo and codes
                     nothing; frame 4 must send the abandoned tiles with frame 2's changes, within
                     the bound, and the status must not change at the end of frame 3
unfit_list           a grant whose ``B_line`` of 2,000 bits fits no tile column for frames 0 to 2,
                     then a larger grant; status, interrupt and ``LIST_INFO`` after every frame
reset_core           core reset in idle and in mid-traffic, at its minimum length, with an access in
                     the first cycle after it (R7); a core reset with a packet open on ``tl_`` that
                     lacks exactly one word, so it is closed with two
reset_pix            pixel reset alone in mid-traffic, and with ``clk_pix`` stopped (R8)
reset_tl             transport reset alone in mid-packet, with the queues full
reset_cfg            register-side reset alone; configuration is sent again; a second register reset in
                     the last blanking, with no status field changing, after which the status
                     registers read their reset values until the snapshot that follows the
                     configuration transfer
reset_random         all resets at their minimum lengths, alone and together, from a random start
                     state and at each cycle of a transfer between clocks
late_row_redo        the late frame's row reported 90 core cycles into the redo (review L3): its
                     run joins the selection after the redo and is coded a frame later; shares a
                     run with ``late_abandon``
reset_redo           a pixel reset and a transport reset, each about 70 core cycles into the redo,
                     after its last piece (review L6); shares a run with ``backpressure``
reset_between_pieces a pixel reset and a transport reset, each seen after the redo has inserted
                     the first of two abandoned pieces and before the second, so neither frame
                     leaves a list; shares a run with ``backpressure`` and ``reset_redo``
both_halves_burst    the same four tile columns changed in both halves, 16 lines, so that both
                     encoders end segments and write descriptors in the same cycles at the rate
                     buffer's port; every segment must arrive whole; shares a run with
                     ``grant_change``
pix_stop_after_last  ``clk_pix`` stops at the falling edge after the edge that samples a frame's last
                     kept pair, for 13 us; the frame must be counted and its selection reported
                     while it is stopped, and the next frame counted as well; shares a run with
                     ``narrow_grant``
starved_tile         a window of one tile column a half and three tile rows with ``B_line`` of one
                     tile and one segment, three tiles changed in every frame and three never again
                     (review C1): the three must be sent within the send bound; shares a run with
                     ``unfit_list``
reset_core_pix\_     ``clk_pix`` at 20 ns stops after two frames, a core reset comes 5 us into the
stopped              stop, and the clock starts again with a frame start at its first edge: that
                     frame is dropped whole or taken whole, with the right ``LINE_PERIOD``; shares
                     a run with ``reset_random``
cfg_reset_in\_       a register-side reset whose first edge comes just before the pixel side copies a
transfer             configuration word, and one that holds the core in reset across a transfer to it;
                     shares a run with ``late_abandon`` and ``late_row_redo``
scan_later_row       two tile columns a half and four tile rows at a budget of about two tiles a row:
                     a selection finds the scan tile in the row below the scan position, and the
                     next one takes its second visit from the moved position (review C2); shares a
                     run with ``basic``
scan_three_rows      the same with three tile rows, two such moves; shares a run with
                     ``many_regions``
cfg_reset_after\_    ``clk_pix`` at 30 ns: a pixel reset, then a register-side reset just after the
pix_reset            first ``clk_pix`` edge that samples the pixel request, so the register side leaves
                     its reset before the pixel side copies the word; the offered word must stand
                     until the copy; shares a run with ``reset_tl`` and ``reset_cfg``
row_wipe             one tile row of six tile columns a half (``T`` = 12) with ``B_line`` of one tile
                     and one segment: after the full update, the last global column changes with
                     column 0, and columns 1 to 10 change one a frame just ahead of the scan
                     position, so the last column is sent exactly ``T`` frames after its find;
                     shares a run with ``unfit_list`` and ``starved_tile``
==================== ===============================================================================

In the regression testbench a case may give its own ``clk_pix`` period in
word 16 of ``params.mem``
(``both_halves_burst`` 2,597 ps, ``reset_core_pix_stopped`` 20 ns,
``cfg_reset_after_pix_reset`` 30 ns). Four event kinds are timed by the
testbench itself: a stop right after the last kept pair (15), a core reset
during a stop with the next frame at the first edge (16), a register-side
reset inside a configuration transfer (17), and a pixel reset followed by a
register-side reset that falls at the first ``clk_cfg`` falling edge after the
first ``clk_pix`` edge that samples the pixel request (18).

Checks beyond the expected packets
----------------------------------

Besides comparing every word, the testbench checks the port protocol, the
registers, that no control output is unknown after reset, that a packet
closed by a core reset never has the length its header states, and that the
rectangles of each list are disjoint: every first packet of a segment line
is compared with the other segments of its list on the same line and half.
That last check was seen to fail on a bad input, a copy of the testbench
that entered each header a second time under another rectangle index.

In ``late_abandon`` and ``unfit_list`` the testbench also reads ``STATUS``,
``LIST_INFO`` and ``IRQ_STATUS`` 3 us after the last kept word of every frame
with a full blanking and compares them with the model's values for the
selection that ends the frame. A raised ``IRQ_STATUS.pending`` is cleared
after each read, so it must be raised once where ``list_pending`` rises and
not again while it stays set. ``IRQ_ENABLE`` is 3, so ``cfg_irq`` is checked
with it. The model allows the check only in a case without resets and
without a stopped ``clk_pix``. The status registers lag a reset. A
``clk_pix`` stopped right after the last window line (as in ``workload``)
does not delay the last row report, since each kept word is written into the
input FIFO at the edge that samples it, but the model still refuses status
checks in a case with such a stop. The check was seen to fail on copies of
the ``unfit_list`` case with one status line altered, and on a case without
its status file::

    after frame 1: STATUS.list_pending is 1, expected 0
    after frame 1: IRQ_STATUS.pending is 0, expected 1
    after frame 0: IRQ_STATUS.pending is 1, expected 0
    status.mem has no line 5
    case file tests/cases/unfit_list/status.mem is missing

We also switched the check on in the seven other cases without resets, in a
copy of the cases that was not kept. The released RTL failed
``backpressure``, ``grant_change``, ``many_regions``, ``narrow_grant`` and
``pending_idle`` on the bit rate of an empty selection, as in ``unfit_list``
below. The RTL with the ECO 1 changes passed all of them except
``workload``, whose status after frame 1 came late for the reason above. The
check stays off in those cases, which keep to what they were written for.

Send bound. The regression testbench checks, in every case without resets,
``tl_ready`` events or register writes after the first frame, and with
``B_line`` of at least 2,240 bits, that each tile found dirty in frame
``f`` is sent by frame ``f + T`` (the window's tiles), plus one frame for
each late frame in between
(specification, Scheduler). A find of a tile that already waits keeps the
earlier limit. The check reads the finds from the case's pixel versions and
the sends from the packets' headers, not from the model's lists. It judges
``workload``, ``many_regions``, ``narrow_grant``, ``pending_idle``,
``late_row_redo``, ``both_halves_burst``, ``pix_stop_after_last``,
``starved_tile``, ``scan_later_row``, ``scan_three_rows`` and ``row_wipe``. On release
3.1's RTL ``starved_tile`` failed it
(``tile (row 0, global column 1) found in frame 0 is not sent by frame 7``,
under the earlier limit of the window's tiles plus one).

Internal probes. The sign-off's testbench may not look inside the design, so
a wrapper, ``tb/replay_compressor_probes.sv``, adds checks on internal
signals to the regression testbench and plays every regression run of both
grades (``make bench-probes`` and ``make bench-probes-950``, in CI):

* From the rise of a configuration request until the far side can no longer
  take the word (it has acknowledged, or the request has left both stages of
  its synchronizer), the offered word must not change.
* Once the input FIFO's read side shows that it caught a core or pixel
  reset, it may take only words written after the reset fell.
* One microsecond after a core reset made with ``clk_pix`` stopped, the
  root clock gate is closed (``reset_core_pix_stopped``). It failed on the
  core clocking that kept every gate open while a FIFO reset was in
  progress.

On release 3.1's RTL both failed, in ``cfg_reset_in_transfer`` (``pixel
configuration word changed from 040000040000 to 21c0003c0000 while the pixel
side could take it``) and in ``reset_core_pix_stopped`` (``the input FIFO's
read side took 2 words since the last core or pixel reset, of which the
write side wrote 1``). A zero-delay run cannot show the copy of a changing
word, so ``cfg_reset_in_transfer`` passes without the wrapper on either
RTL.

On release 3.2's RTL ``cfg_reset_after_pix_reset`` fails the first probe at
both grades::

    cfg_reset_after_pix_reset: pixel configuration word changed from 008000040000 to 21c0003c0000 while the pixel side could take it (before the clk_cfg edge: request 0, synchronizer 01, ack 0; rst_cfg_n 1)

There the register side's reset dropped the request and, with the pixel side
reporting that it needed a configuration, loaded the reset values about 55 ns
after the pixel side's first sample, before its copy at 60 ns. On the current
RTL it passes at both grades, and with seeds 2 to 9 at 850 MHz. Every packet
of the case matches on either RTL.

A packet must also not arrive before the frame that its list codes has
started, because the encoders code each list from that frame's pixels. The
check was seen to fail on a copy of the ``grant_change`` case that gave
list 2 to frame 3 instead of frame 2::

    half 0 packet 128 of list 2 arrived in frame 2, before frame 3 that codes it

Mutants
-------

ECO 1 is folded into ``rtl/`` since release 2.0, and the testbench,
coverage and mutant checks run on ``replay_compressor`` again. Release 1.1's
figures (run r9, on the patched copy) were 98.3% of lines and 97.1% of
branches, and 27 of 30 and 18 of 20 mutants. Release 2.0's RTL gives the
same in run b5 (with the two redo cases) and runs r12 and r13, and release
2.1's run r15 (with the case ``reset_between_pieces``) gives it again: 98.3%,
97.1%, 27 of 30 and 18 of 20. The five survivors are the same mutants in each
(``core_clocking.v`` line 79, ``input_config.v`` line 38, ``signature_crc.v``
line 91 and ``encoder_group_former.v`` lines 332 and 487), though their
numbers in the draw differ between runs.

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, of which the testbench must catch 26 and 14. Run b3
caught 27 of 30 and 18 of 20 on commit 6aaef22, just before the late
selection went into ``grant_change``. One more mutant of the control draw was
proved equivalent and replaced. These survived:

=============================== ========================================== ============================================
survivor in run b3              what it changes                            disposition
=============================== ========================================== ============================================
12, a root enable term stuck    the root gate stays open while every       caught by the wake check of our own, whose
at 1                            region is idle, and nothing else           gates must all close with ``clk_pix``
                                                                           stopped; the sign-off testbench may not look
                                                                           inside the design
22, the pixel side's            the acknowledge falls and rises again      no effect at the ports: each rise reloads
configuration acknowledge       while the request is held                  the same held data, and the next transfer
                                                                           moves by a cycle or two of ``clk_cfg``,
                                                                           which only a frame start inside those cycles
                                                                           could show
26, bit 18 of a CRC engine's    every word enters the CRC with one data    equivalent: the CRC is linear, so a tile's
data register inverted          bit inverted                               signature moves by the same constant in
                                                                           every frame and every comparison holds
102, a hold counter's reset     the counter starts at 8 after a reset or   equivalent within the specified widths: it
value                           flush                                      reaches 0 within 8 cycles of the encoder's
                                                                           clock, and the first read of a line above
                                                                           needs at least 32 more, because every word up
                                                                           to the next sof is dropped, the first line of
                                                                           a frame has no line above and W is at least 64
110, a group-emit flag stuck    ``item_has_above`` is loaded in every      equivalent: the pipeline copies the item
at 1 on pipeline data           cycle                                      register only in the cycle after a group is
                                                                           emitted, when both values agree, and no
                                                                           descriptor item uses the flag
=============================== ========================================== ============================================

Release 3.2's RTL (run r22) leaves the same five survivors, in the root
enable at ``core_clocking.v`` line 104, and one more in the control draw:

=============================== ========================================== ============================================
survivor in run r22             what it changes                            disposition
=============================== ========================================== ============================================
``input_fifo_read.v`` line 59,  the catcher's clear no longer needs the    equivalent within the specified reset
the read side's synchronized    catcher set: it clears a flop that is      lengths: while the reset that sets the flop
catcher stuck at 1 in           already clear, or one whose reset is       is asserted its asynchronous set holds it,
``catch_clear``                 still asserted                             and the synchronized copy is set two core
                                                                           cycles later, well before the shortest
                                                                           reset (8 ``clk_pix`` or 16 core cycles)
                                                                           ends
=============================== ========================================== ============================================

Release 3.3's RTL leaves the same seven survivors in the landscape's draws
at both grades (run r23):
``scheduler_select.v`` line 459, ``core_clocking.v`` line 104,
``input_config.v`` line 40 and ``signature_crc.v`` line 91 in the draw over
all modules (26 of 30 caught), and ``encoder_group_former.v`` lines 332 and
487 and ``input_fifo_read.v`` line 59 in the control draw (17 of 20). The
portrait's control draw does not hold the mutant of line 487 and catches 18
of 20. The
pixel side's acknowledge that falls again while the request is held
(``input_config.v`` line 40) now lets the register side load the next word
while the request is still in the pixel side's synchronizer. The probes see
that: on a copy of the RTL with the mutant written in, ``make bench-probes``
fails ``cfg_reset_after_pix_reset`` and ``reset_core_pix_stopped`` (the
configuration word changes while the pixel side could take it) and passes
the other ten runs. The locked testbench has no probes, so the sign-off's
draw keeps it as a survivor.

Survivor 24 of run r4 (one bit of the status change compare stuck at 1)
sends the same status snapshot again and again while ``list_pending`` is
low. ``reset_cfg`` now catches it: after its quiet register reset the first
access reads ``FRAME_COUNT`` as 4 instead of 0. It also keeps the scheduler
and root gates open, which the wake check sees too.

A check of every clock gate in the workload's idle stretch was first written
into the testbench, with a probe bound to the clock gate cells. The
sign-off's design check refuses that as reaching inside the design, so gate
activity is left to the wake check, which waits for every core gate to close
and fails after 100 us. It was seen to fail so on copies of the RTL with
survivor 12 or 24 written in by hand. The target
``test-figure-wake-root-enable`` writes survivor 12 into a copy of the RTL
and wants the wake check to fail on it; CI and ``make signoff`` run it.

Late selection
--------------

The specification bounds the end-of-frame work by reasoning only, at about
29,000 core cycles against the 8,500 of a 10 us blanking, and
states what a late selection does: the frame that starts during it codes
nothing, and the selected list waits for the frame after. ``grant_change``
ends with such a frame. The first word of frame 5 reaches the pixel port
61 ``clk_pix`` cycles (128 ns) after the last kept word of frame 4, and the
model codes the list selected after frame 4 in frame 6. Frames 5 and 6
change no tile.

The RTL first failed the case. Frame 5 coded nothing, as specified, but its
own end-of-frame selection started from an empty building list and left an
empty coding list in place of list 4, so after list 3 no word appeared on
``tl_`` and the run ended at 212.5 us with ``half 0: 128 packets missing from
packet 320``. The scheduler now starts no selection while a late list waits
(commit d91b915), and frame 6 sends list 4 at bit rate 146: 128 packets
(1,472 words) in half 0 from header ``10400000002024806400000000000000`` and
64 packets (832 words) in half 1 from ``10480000002024806400000000000000``.
With the case passing, coverage read 98.1% of lines and 96.9% of branches,
and the mutant check caught 27 of 30 and 18 of 20.

The model follows the specification of release 1.1 in a late frame:

* the late frame codes nothing, and the redo of the frame before it reads
  the list that frame coded and the rows it abandoned;
* while a non-empty list waits, the end of the late frame inserts its runs
  and starts no selection, so the building list keeps its ages and
  ``list_pending`` and ``LIST_INFO`` keep the waiting list's values;
* after a selection whose list is empty, the late frame ends as a frame on
  time, with its own selection;
* ``tl_ready`` may be held low in the frame before the short blanking.

The model refuses what the specification leaves to timing: a late frame
with a dirty tile (its rows could be inserted between the redo's pieces), a
register write during the frame before the short blanking, ``tl_ready``
still low when the late frame starts, and a bit rate that would differ if
the budgets took the late frame's start as the last frame start.

``late_abandon`` and ``unfit_list`` both failed on the released RTL
(``signoff run --only bench``, 16 of 18 items passed, every other run
passing)::

    fail run/test=late_abandon: after frame 3: LIST_INFO reads count 2, bit rate 192,
         list 3, expected count 3, bit rate 192, list 3
    fail run/test=unfit_list: after frame 0: LIST_INFO reads count 0, bit rate 192,
         list 0, expected count 0, bit rate 0, list 0

The first is the list selected after frame 2, which lacks the redo's pieces.
The start of frame 3 cleared the record of abandoned rows and emptied the
active list that the redo reads, so the abandoned tiles were lost. With
every error reported (``+verilator+error+limit+40``), the run went on to::

    half 0 packet 192: received header 10310400002030006c00000000000000 with 14
         words, expected 10320000002030007c00000000000000 with 16
    after frame 4: LIST_INFO reads count 0, bit rate 192, list 3, expected count 0,
         bit rate 0, list 3
    after frame 5: LIST_INFO reads count 0, bit rate 192, list 3, expected count 0,
         bit rate 0, list 3
    half 1: 64 packets missing from packet 256, header 10380400002030007c00000000000000

Tile row 0 of half 0 and tile row 1 of half 1, the rows that frame 2
abandoned, never arrived. ``unfit_list`` read a bit rate of 192 for the empty
selections after frames 0, 1, 2 and 5. Its ``list_pending``, interrupt and
packets agreed with the model. The case holds a single rectangle, so the
ages of a list that no budget fits do not show at the ports.

The blanking of ``late_abandon`` is 25 ``clk_pix`` cycles, which puts the
start of frame 3 within the 64-cycle abandon window. With the 60 cycles of
``grant_change`` the released RTL's redo had already read both rows, so the
tiles were kept and only the bit rate of the empty selections failed. We ran
copies of the case with other blankings, with the sign-off's seed, on the
released RTL and on a copy of it with the ECO 1 changes:

================== ============================ ==================================
blanking, cycles   released RTL                 with the ECO 1 changes
================== ============================ ==================================
2, 5               abandoned tiles lost         abandoned tiles lost, and
                                                ``FRAME_COUNT`` reads 5 after 6
                                                frames
6                  not run                      abandoned tiles lost
7, 8, 9            not run                      pass
10 to 40, every 5  abandoned tiles lost         pass
45, 50, 60         bit rate of empty            pass
                   selections only
================== ============================ ==================================

Below about 7 cycles the late frame start reaches the core before the last
row report of frame 2. The ``FRAME_COUNT`` figures come from a copy of the
testbench that also reads the counter in a case with a short blanking. No
case of the plan covers a blanking that short.

Release 2.2 testbench
---------------------

From release 3.0 this testbench, model and case set are the committed and
locked ones, with ``irq_frame`` among the cases. In release 2.2 they were a
patch (``eco/eco2_bench.patch`` at commit 4f015f8) that the ECO's design file
ran on the patched RTL, while the locked testbench of release 2.1 stayed as
it was. The release 2.2 testbench follows release 2.2 in four checks of
release 2.1's, line numbers as in release 2.1:

===== ========================================================= =====================================
line  check in release 2.1                                      in release 2.2
===== ========================================================= =====================================
30    ``ID`` reads ``0x5052_0001`` (read at lines 1038, 1360,   ``0x5052_0002``
      1361 and 1371)
304   a write of ``IRQ_ENABLE`` reads back bits 1:0, and the    bits 2:0, and ``cfg_irq`` over three
      shadow that the ``cfg_irq`` checks use has no bit 2       bits
407   ``IRQ_STATUS[31:2]`` reads 0 at every read                ``IRQ_STATUS[31:3]``, since bit 2 is
                                                                set after every counted frame
1373  ``IRQ_ENABLE`` reads 3 after all ones were written        7
===== ========================================================= =====================================

The case ``irq_frame`` (19 frames of one tile a half at the 10 us blanking)
joins ``pending_idle`` in one run, so the testbench keeps its twelve runs.
Every frame has one step, and the testbench reads ``FRAME_COUNT`` before the
frame's last kept word and after the step: the count must advance by exactly
one with ``IRQ_STATUS.frame`` set once between the reads, and ``cfg_irq`` must
rise once where the enable is set and stay low where it is clear. The steps
are four event kinds of the case files:

==== =================== ==================================================================
kind step                what the testbench does
==== =================== ==================================================================
11   frame clear         ``IRQ_ENABLE`` 4 at line 0, then a clear of bit 2 acknowledged
                         ``argument`` ``clk_cfg`` edges after the frame's last kept word
12   frame enable        the same with a write of ``IRQ_ENABLE[2]``; bit 15 of the argument
                         sets it (from 0) or clears it (from 1)
13   frame core reset    a core reset alone in the blanking, from an odd or an even count
14   frame register      seven register resets alone in the blanking, then every register
     reset               written back, ``argument`` last
==== =================== ==================================================================

A write takes effect at the edge where its ``cfg_ack`` rises, and ``cfg_irq``
rises at the same edge as the status bit, so with the enable set the ports
show the cause's edge. The cause came 7 or 8 edges after the edge before the
last kept word in every run, so the clears aim at those two edges and the
outcome is read from the ports (a clear in the cause's edge leaves
``cfg_irq`` high and the bit set). With the enable clear the cause cannot be
seen, and an enable write counts as landing in the cause's cycle only where
the clears' range leaves no other edge, which is an inference. Both
resets are run from odd and even counts with the specification's outcomes.

The rule that bit 0 tells rests on the count advancing at most once between
two snapshots. The testbench asserts its premise in every run at the pixel
port (assertion ``premise``): the last kept words of two consecutive frames,
counted in running ``clk_pix`` cycles, are never closer than 68 ns. The
closest pair in any run is 88 cycles (185.2 ns, 2.7 times the interval, in
``late_abandon+late_row_redo``). The assertion was seen to fail on a copy of
the testbench with the interval set to 200 ns. A core reset, which also
changes the count, is outside it and checked by ``irq_frame`` directly.

On release 2.1's RTL every run of the patched testbench stops at its first
access (``ID: register 0x000 reads 0x50520001, expected 0x50520002``). Run
again with a raised error limit, ``irq_frame`` fails every frame from frame 0
(``with IRQ_ENABLE.frame set and the clear at +40, cfg_irq rose at none,
expected once``). Six bad copies of the patched RTL fail the frame checks: a
clear winning over a cause in the same cycle, ``cfg_irq`` from the enable
before the write or from the status before the cause, the cause taken from
the whole count, ``IRQ_ENABLE[2]`` not reset, and the cause only for a count
one above the copy.

Mutants of release 2.2 are drawn twice. The whole-design draw of
``replay_compressor_eco2`` follows the patched text. A second configuration,
``replay_compressor_eco2_port``, keeps the top's six other units as written,
so that the 50 mutants fall in the register port and its links, where the
new lines are, and in the top's own wiring, which cannot be kept. Over seeds 1 to 3 that draw hit the changed lines 15 times,
and every one was caught. Its survivors led to six more checks of the
register port's older logic (``IRQ_STATUS.abandon`` against
``ABANDON_COUNT``, ``LIST_INFO`` against the packets, the status copies
across seven register resets, no acknowledge during a register reset, each
register write starting its own transfer, and ``WINDOW_Y`` bit 2), each seen
to catch its mutant written into a copy of the RTL. With them the port draw
caught 28 of 30 and 19 of 20 (seed 1), 29 and 16 (seed 2) and 26 and 18
(seed 3). The survivors that remain change nothing that the ports can show
within a case: a configuration link that sends unchanged values again, a
status capture one cycle late with the same data, bits of ``WAKE_CYCLES``
that no run sets, and a reset synchronizer that releases one cycle early.

Case files
----------

Every case folder ``tests/cases/NAME/`` holds these files, written by the
model and read by the testbench with ``$readmemh``:

``params.mem``
    32-bit words: 0 frames sent; 1 ``W``; 2 ``H``; 3 ``WINDOW_X``;
    4 ``WINDOW_Y``; 5 valid cycles a line; 6 blank cycles after each line;
    7 lines a frame; 8 blank cycles after each frame; 9 pixel seed;
    10 expected words of half 0; 11 expected words of half 1;
    12 register writes; 13 expected ``P_line``; 14 expected bit rate of the
    first non-empty list; 15 idle cycles inside the window of every line,
    spread evenly and taken from the blank cycles after it, so the line period
    stays the same.
``versions.mem``
    one 120-bit line for each frame ``f``, tile row ``r`` (0 to 63) and half
    ``h``, at line ``(64 f + r) * 2 + h``: byte ``c`` (bits ``8c+7 .. 8c``) is
    the version of tile column ``c``.
``writes.mem``
    80-bit lines ``{frame[15:0], line[15:0], address[15:0], data[31:0]}``:
    the testbench writes the register before the frame starts when ``line``
    is 0xFFFF, else when that frame's line starts.
``events.mem``
    64-bit lines ``{frame[15:0], line[15:0], kind[15:0], argument[15:0]}``,
    applied when that frame's line starts (line 0xFFFF: in the blanking after
    the frame). Kinds: 1 core reset, 2 pixel reset, 3 transport reset,
    4 register reset (argument: length in cycles of that clock, 0 for the
    minimum); 5 ``tl_ready`` low until the event of kind 6 (argument 1: from
    the first word offered after which one more word completes its packet,
    seen within 200 ns); 6 ``tl_ready``
    high again; 7 ``clk_pix`` stopped for ``argument`` microseconds; 8 all four
    resets together at their minimum lengths; 9 a register reset at its minimum
    length 1 us into the blanking, whose first access must read
    ``FRAME_COUNT`` as 0 and after which ``FRAME_COUNT`` must read its earlier
    value again within 2 us; 10 a short blanking: the next frame starts
    ``argument`` ``clk_pix`` cycles after the last valid cycle of the frame's
    last window line, and the lines below the window are left out. A line of
    zeros ends the list.
``status.mem``
    one 32-bit line for each frame: bits 23:0 the expected ``LIST_INFO``
    after the frame's end-of-frame work, bit 24 ``STATUS.list_pending``, bit
    25 whether ``IRQ_STATUS.pending`` must be set (``list_pending`` rose since
    the last frame that was read), bit 28 whether the testbench reads them
    in the blanking after that frame.
``expected_h0.mem``, ``expected_h1.mem``
    148-bit lines ``{frame[15:0], 1'b0, cut, start, end, data[127:0]}``: the
    transport words of each half's packets in order, each with the frame whose
    pixels its list codes. The testbench sorts each received packet
    by its header's half bit. ``cut`` marks the packets of a list that an
    event may cut short: such a packet may be missing, together with every
    later packet of the same list and half, or may arrive shortened with the
    abandoned flag, after which the rest of that tile row of that half is
    missing. Every other packet must arrive exactly.

Pixel pattern
-------------

A pixel at active position ``x`` (within the half), line ``y``, half ``h`` of
a tile with version ``v`` (seed ``s``) is, with ``t = v mod 4`` and 32-bit
unsigned arithmetic:

* ``t = 0``, flat blocks: ``k = ((x >> 4) ^ (y >> 4)) & 1``;
  ``R = k ? (37 v) mod 1024 : 200``, ``G = (53 v + 300) mod 1024``,
  ``B = k ? 900 : (11 v) mod 1024``.
* ``t = 1``, gradient: ``R = (x + 13 v) mod 1024``, ``G = (4 y + 7 v) mod 1024``,
  ``B = (2 (x + y) + s) mod 1024``.
* ``t = 2``, noise: ``n = x * 2654435761 + y * 40503 + v * 977 + s`` (mod 2^32);
  ``R = (n >> 4) mod 1024``, ``G = (n >> 14) mod 1024``, ``B = (n >> 22) mod 1024``.
* ``t = 3``, text: ``R = G = B = (x mod 7 < 2 or y mod 9 = 0) ? 60 : 980``.

Pixels outside the window use pattern ``t = 2`` with ``v = 255`` at their
raw position. The testbench takes the window from its own register writes at
each frame start, so a window that moves but keeps its size carries the same
active pixels.

Cases at 950 MHz
----------------

Release 3.0 also runs ``clk_core`` at 950 MHz (1,052.6 ps) with the same RTL
and testbench. The portrait layout of release 3.1 is the same RTL, so its two
sign-off levels run the same testbench and case sets as the landscape's at
each grade, and the gate-level runs on its own final netlist. The sign-off configuration of that grade builds the testbench
with its cases read from ``tests/cases_950`` and runs it at
``+period_ns=1.0526``. The testbench drives its clocks in whole picoseconds,
so ``clk_core`` runs at 1,053 ps there. ``make model-950`` writes the 18
cases from the same case definitions as ``make model``, with the model at
1,052.6 ps (``generate_cases.py --core-period-ps``).

The model counts the line and frame periods, the drain of the queues and the
redo's timing in core cycles. Because the RTL counts the testbench's clock, a
line or frame period must round to the same multiple of 32 or 1,024, within
its guard, at 1,052.6 ps and at 1,053 ps. At 1,176 ps both are the same, and
the model's output is unchanged.

Grants
~~~~~~

A case's grants are written for 850 MHz and scaled so that the case keeps its
bandwidth in bit/s::

    GRANT_950 = floor(GRANT_850 * 1052.6 / 1176)

We round down so that no case paces faster than at 850 MHz. The loss is less
than one step of 1/64 bit a core cycle, 14.8 Mbit/s.

============ ============ ================================================================
850 MHz      950 MHz      cases
============ ============ ================================================================
1000         895          ``narrow_grant``, ``unfit_list`` (frames 0 to 2)
1800         1611         ``basic``
2048         1833         ``workload``
2400         2148         not used: ``grant_change`` keeps 2400 (below)
3000         2685         ``backpressure``, ``pending_idle``, ``grant_change``,
                          ``late_abandon``, ``unfit_list`` (from frame 3), ``reset_core``,
                          ``reset_pix``, ``reset_tl``, ``reset_cfg``, ``reset_random``,
                          ``reset_redo``
6000         5370         ``many_regions``
8970         8028         not used: ``irq_frame`` and ``late_row_redo`` take 4485 (below)
12000        10740        ``reset_between_pieces``
============ ============ ================================================================

``P_line`` is rounded down to a multiple of 32 core cycles, so ``B_line``
does not follow the grant's bandwidth exactly. Most cases have lines of 74
``clk_pix`` cycles, 132.5 core cycles at 850 MHz and 148.0 at 950 MHz, and
both give ``P_line`` 128. ``B_line`` then falls with the grant from 6,000 to
5,370 bits, and a list with two tiles in a row is coded at bit rate 180
instead of 192. Where the line rounds up instead, ``B_line`` rises:
``irq_frame`` has ``P_line`` 64 against 32 and would be coded at 192 instead
of 128 with the scaled grant.

Changed cases
~~~~~~~~~~~~~

Six cases are changed at 950 MHz. Four fall outside what the model accepts
there, or no longer show what they are for, and two no longer reached a
branch that they reach at 850 MHz. Each change is made in the generator
beside the case, for periods other than 1,176 ps. No case is left out.

======================== ============================== ==================================================
case                     change at 950 MHz              reason
======================== ============================== ==================================================
``workload``             a window of 1,912 pixels a     960 cycles are 1,919.8 core cycles, within the
                         half (956 valid cycles a line) 2-cycle guard of 1,920, so ``LINE_PERIOD`` could
                                                        read 1,888 or 1,920. 956 cycles are 1,911.8 core
                                                        cycles, 8.2 clear of it. ``pix_valid`` stays high
                                                        in every cycle, on window pixels only, so the
                                                        stream keeps its full pixel rate. Two valid
                                                        cycles past a full window, tried first, lowered
                                                        the rate that the goal measures to 1,896.3
``late_row_redo``        2 blank cycles a line and      32 cycles are 63.99 core cycles, within the guard
                         ``GRANT`` 4485                 of 64. With 34 cycles ``P_line`` is 64, twice the
                                                        850 MHz value, so 4485 keeps ``B_line`` at 4,485
                                                        bits, which fits the two tiles at 128 and not at
                                                        129. The scaled 8028 would code at 192, and the
                                                        model refuses the case because the bit rate then
                                                        depends on the late frame's start
``grant_change``         the lowered grant stays 2400   scaled to 2148 it leaves ``B_line`` at 4,296
                                                        bits, below the 4,480 that the two-tile row of
                                                        frame 2 needs at 128, and the bit rate would rise.
                                                        With 2400 it falls from 180 to 146
``reset_between_pieces`` lines of 25 ``clk_pix``        the pieces come at 92 and 124 ns after the last
                         cycles instead of 26           kept word, so a reset at the third line below the
                                                        window, seen at 119 ns, lies within 8 cycles of
                                                        the second. With 25-cycle lines it is seen at
                                                        112 ns, 20 cycles after the first piece and 11
                                                        before the second
``irq_frame``            ``GRANT`` 4485                 the case drives the quantizer to its limit of 11.
                                                        Its 34-cycle lines are 68.0 core cycles and give
                                                        ``P_line`` 64, so the scaled 8028 would code at
                                                        192. 4485 keeps ``B_line`` at 4,485 bits and the
                                                        lists at 128, as at 850 MHz
``reset_pix``            6 blank cycles a line instead  with 10 the encoders have written the line's last
                         of 10                          words before the pixel reset at the next line's
                                                        start is seen, so no line is left open in the
                                                        queues for the scanner to cut at the next
                                                        descriptor
======================== ============================== ==================================================

In ``late_row_redo`` the late frame's row is now reported 180 core cycles
after the last row of frame 2, at about slot 110 of the redo's 128 (slot 88
at 850 MHz), as the probe below showed in one run of the case at each grade. The other cases keep their streams. ``unfit_list`` starts at
``B_line`` 1,790 bits instead of 2,000, still below one tile column.

Redo timing
~~~~~~~~~~~

``reset_between_pieces`` places each reset between two of the redo's pieces
from three figures measured in the RTL. We measured them at both grades with
``make -f tools/scan.mk figure-redo-timing``. A probe bound into the
testbench prints the scheduler's row reports, redo pieces and the resets
that it sees, and the run ``backpressure+reset_redo+reset_between_pieces``
is simulated at each grade on its own cases with seeds 1 to 3, 15 redos, 30
pieces and 12 resets each:

======================================== =================== =================== ==============
figure                                   850 MHz             950 MHz             model
======================================== =================== =================== ==============
last row reported after the last kept    17.7 to 18.6 ns     16.1 to 16.7 ns     20 ns, 18 ns
word
piece of slot ``s`` inserted after the   69 to 70 + ``s``    69 to 70 + ``s``    70 + ``s``
report                                   cycles              cycles
reset seen after it is asserted          2.4 to 3.5 ns       2.1 to 3.0 ns       3 ns
======================================== =================== =================== ==============

The row report takes both ``clk_pix`` and core cycles, and it is the only
figure that moves. The model keeps 20 ns at 850 MHz, takes 18 ns at 950 MHz
and refuses other periods. Its figures lie about 2 ns, or two core cycles,
after the measured ones, which the 8 core cycles that it keeps between a
reset and either piece cover. The probe's script refuses a log without a redo,
as it did on the sign-off's own log of the same run.

The 850 MHz cases
~~~~~~~~~~~~~~~~~

``make test-model-period`` holds the committed cases to the model. It
generates the cases at 1,176 ps into ``build/`` and compares every file of
every case folder of ``tests/cases`` and of the generated set: 18 cases and
126 files, none different (26 s). It was seen to fail at
``MODEL_PERIOD_PS=1052.6`` (81 of the 126 files differ) and against a copy
of the cases with one word of ``basic/params.mem`` changed (1 file differs).

Results
~~~~~~~

The figures below come from the sign-off runs of run r23 at commit 73a4331,
each grade on its own cases, with the locked testbench on the locked cases
(twelve runs):

========= ======== ==================== ================== ========== ==========
grade     runs     lines                branches           mutants    control
========= ======== ==================== ================== ========== ==========
850 MHz   12 of 12 97.0% (2,106 of      96.4% (955 of 991) 26 of 30   17 of 20
                   2,171)                                             (18 in the
                                                                      portrait's)
950 MHz   12 of 12 97.0% (2,106 of      96.5% (956 of 991) 26 of 30   17 of 20
                   2,171)                                             (18 in the
                                                                      portrait's)
========= ======== ==================== ================== ========== ==========

Every run ends ``BENCH PASS``, and the sign-off command noted no run time
over its 40 s. The survivors are those of the Mutants section, and two more
mutants of the control draw were proved equivalent in each run. The
workload prints ``pixel_rate_mpps`` 1,900.2 and ``max_wake_cycles`` 4 at
both grades. CI's bench step on a clean clone of 73a4331 gave the same
850 MHz figures.

Of the places that ``coverage/uncovered.txt`` lists for the locked cases,
most lie in ``scheduler_select.v`` and ``scheduler_list.v`` around the
selection's second visit, which only release 3.2's cases reach, and one
mutant survives there: ``scheduler_select.v`` line 459, a bit of the split's
column count stuck at 1 in the second visit. The sign-off's mutant check
does not run the regression testbench, which plays the cases that reach it.
With release 3.2's cases in the sign-off's testbench (run r22, release
3.2's RTL) the figures were 98.9% of lines and 97.8% (850 MHz) or 97.9%
(950 MHz) of branches, 27 of 30 and 17 or 18 of 20 mutants.

Release 3.1's figures, for comparison, were 98.3% of lines (2,063 of 2,099)
and 97.2% of branches (939 of 966), 27 of 30 and 18 of 20 at both grades.

The 850 MHz runs leave one branch more unreached than the 950 MHz runs (in
run r22 and again in r23): ``rate_queues.v`` line 263, the length of an open line cut at
the next descriptor. It looks like the branch at release 3.1's line 283 in
the table below, which the clock phases of ``reset_pix`` decide, but we did
not check which run reaches it at 950 MHz.
In release 3.1 the two grades left the same 27 branches unreached, and the
two branches that 950 MHz had missed before were reached again by the
``irq_frame`` and ``reset_pix`` changes above:

=========================== ======= ======= ==========================================
run                         850 MHz 950 MHz branch
=========================== ======= ======= ==========================================
``pending_idle+irq_frame``  87      90      ``encoder_rate_control.v`` line 71, the
                                            quantizer held at its limit of 11
``reset_core+reset_pix``    3       4       ``rate_queues.v`` line 283, an open line
                                            cut at the next descriptor
=========================== ======= ======= ==========================================

We found the source of the second branch by running the coverage testbench
on single cases. ``reset_core`` alone never reaches it, and ``reset_pix``
alone at 850 MHz reaches it 0, 2, 1 and 0 times with seeds 1 to 4, so at
850 MHz it depends on the clock phases. At 950 MHz ``reset_pix`` did not
reach it with 10 blank cycles a line (seeds 1 to 8) or 9 (seed 1). With 8
(seeds 1 to 4), 6 (seeds 1 to 5) or 2 (seed 1) it was reached 4 times in
every run. We took 6 to keep a margin of clock phase.

Checks of our own
-----------------

The sign-off command judges the testbench, coverage, mutants and the layout.
What it does not measure is covered by short checks of our own, each seen to
fail once on a bad input kept under ``tests/cases/figures``:

=================== ================================================= =========================================
check               what it measures                                  bad input it fails on
=================== ================================================= =========================================
wake latency        core cycles from a word written into the empty    a synchronizer of five stages
                    FIFO to its read, over 48 write phases, against
                    6; also compared with ``WAKE_CYCLES``
idle-to-load power  standard-cell power of the ``clk_pix``-stopped    every clock gate held open through its
                    stretch of the workload over that of the coded    test enable
                    frame, against 15%
trunk report        root and region gate arrivals, each region's      region flops 300 um from their gate with
                    insertion and skew, all core leaves together      no buffer
scan shift          a pattern through each of the 16 chains of the    two stages of one chain swapped
                    final netlist, length and inversion checked
four-state reset    no control output unknown once every reset has    a control output register without reset
                    acted, at the resets' minimum lengths
floorplan           outline, utilization, macro places and            a macro turned to R180
                    orientations, channels, halos, pin sides,
                    routing layers, chains
GDS merge           every cell of the layout has a layout in the      a layout that names a cell missing from
                    library GDS (the memories excepted)               the merge
final equivalence   the final netlist equals the RTL in the           the final netlist with one scheduler gate
                    equivalence checker (``make final-equiv``)        turned from AND to OR
pins                every pin of the final layout stands where        a good layout with one pin moved by 48
                    release 1.1 had it (``make check-pins``)          nm
=================== ================================================= =========================================

Release 1.1's ECO checks (patch, edits, ECO equivalence, ECO scan chains,
frozen exceptions, release rebuild) went with the ECO's files; commit
c8e6e1e holds them. ``make test-final-equiv`` was run once on r12's final
netlist and failed as it must (points that differ, no proof); it is not part
of ``make signoff``, which runs the final equivalence on the good netlist.
``make test-check-pins`` runs in ``make signoff`` beside ``check-pins``.

``make ci`` runs the wake check, the floorplan check and the failing inputs
of the wake, trunk and floorplan checks; ``make signoff`` runs all of them on
the final layout.
