Run b5: late-frame cases of the redo
====================================

The design review's rows L3 (a row of the late frame reported during the
redo) and L6 (a pixel or transport reset during the end-of-frame work) had
never been run, and L1 (two late frames in a row) was to be run where the
specification's blanking rule allows it. The bench ran on the RTL of commit
5f0672d, which holds release 1.1's late-frame logic, in a sign-off run
limited to lock, design, bench, coverage and mutants.

We added two cases to the reference model, late_row_redo (L3) and reset_redo
(L6). The 12 bench runs stay at 12, because each new case joins a short run:

* ``+test=backpressure+reset_redo``
* ``+test=late_abandon+late_row_redo``

make model regenerates every existing case byte for byte (git diff shows no
change under tests/cases). Both new cases pass on the current RTL. We added no
case for L1 (verdict below).

late_row_redo (L3)
------------------

* Geometry: W = 64 (one 64-pixel tile column a half), H = 2 (one tile row),
  32 valid cycles a line with no line blank, 4 lines after the window, 10 us
  frame blanking. GRANT 8970, which gives B_line = 4,485 bits. Two tiles with
  two segments fit at 128 but not at 129, so the bit rate stays the same if
  the budgets take the late start's short frame period. 6 frames.
* Frame 0 is the full update (list 1, coded in frame 1). Frame 1 changes the
  half-0 tile (list 2, coded in frame 2). Frame 2 changes the half-0 tile
  again. After frame 2 the blanking is 24 clk_pix cycles (50.5 ns), so frame
  3 is late. Frame 3 changes only the half-1 tile.
* Timing in the RTL, measured with a probe bound in a private build, seeds 1
  to 7. t is frame 2's last row report. The redo starts at t + 68 core cycles
  (80 ns). Frame 3's sof is read at t + 35 cycles. Frame 3's row is reported
  at t + 158 cycles (185 to 186 ns), 90 cycles into the redo. The selection
  starts at t + 200 cycles (233 to 235 ns), which leaves a margin of 42
  cycles.
* Expected result: the late row's run (1,1,0,0) joins the selection after
  frame 2. List 3 = {(0,0,0,0), (1,1,0,0)} at 128 waits through frame 3 and
  is coded in frame 4. Frame 3 codes nothing and its selection is skipped.
  Status is checked after every frame except frame 2.
* The generator comment gives the reason the outcome is fixed. Nothing is
  abandoned, and the two frames change different halves. The late run takes
  a free slot wherever it lands, so no merge depends on timing.
* Limit: the redo of this case has no pieces. The model accepts an abandon
  with tl_ready low only for rows of at least 256 words a half, which is
  about 1,100 core cycles of line time or more. A one-row redo ends about
  235 ns after the last row report. In a taller frame the late frame's first
  report comes 64 lines after its start, which is at least 3,600 core cycles.
  So no case that the model accepts can put a late row between redo pieces,
  and that insertion is not run.

reset_redo (L6)
---------------

* Geometry: narrow() (W = 128, H = 128, 2 tile rows, 64 + 10 cycles a line,
  4 lines after the window), 20 us frame blanking, GRANT 3000, 7 frames.
* Frame 1 changes (h0,r0,c0) and (h1,r1,c0), which gives list 2 =
  {(0,0,0,0), (1,1,1,1)}. Frame 2 codes list 2 with tl_ready low from line 0,
  so both rows are abandoned and the redo has two pieces. Frame 2 also
  changes (h0,r1,c0).
* In frame 2 a pixel reset comes at line 129, 85 clk_pix cycles (179 ns)
  after the last kept word, and tl_ready rises at line 130. The scheduler
  sees the reset at t + 138 core cycles (162 ns), 69 to 71 cycles into the
  redo. Both pieces are already in, and the selection would start about 60
  cycles later.
* Frame 3 codes nothing and is a full update (list 3, coded in frame 4 with
  tl_ready low, four redo pieces). Frame 4 changes (h1,r0,c0). A transport
  reset comes at frame 4 line 129 and is seen 82 to 85 ns into the redo.
  Frame 5 codes nothing and is a full update (list 4, coded in frame 6).
* To show that the case tells the outcomes apart, we ran a copy with both
  resets at line 131 (after the selection). It fails: "half 0 packet 320:
  received header 10310000002030006c00000000000000 with 14 words, expected
  10400000002030006c00000000000000 with 14". The list selected before the
  reset was coded in frame 3, as the specification says a list that is
  already selected should be.
* Limit: in both strikes the reset comes after the redo's last piece, while
  the scheduler is still in its redo phase. A reset between two redo pieces
  is not run.

L1 verdict
----------

Two late frames in a row cannot happen in a legal stream. The Timing rules
require at least 10 us from the last kept word of a frame to the first word
of the next. The Scheduler section (late frame) states: "The end-of-frame
work of a late frame (its row runs, the abandon window and a redo that finds
nothing) takes a few hundred core cycles, so within the 10 us blanking the
frame after a late frame is never late." The 50 ns least blanking only bounds
where the late-frame rule holds. The sentence "With shorter blankings two
late frames in a row each code nothing" describes streams outside the 10 us
rule. One late frame can still happen in a legal stream, because the
end-of-frame work is bounded only at about 29,000 cycles (34 us). The late
frame of late_abandon took 197 core cycles (232 ns) for its own end-of-frame
work in the probe run, against the 8,500 cycles of 10 us. The model still
refuses two short blankings in a row.

Model
-----

* A Case may name, for a late frame, its first rows whose reports reach the
  scheduler before the redo of the frame before it ends (early_rows, model
  only, not written to the case files). Their signatures are exchanged and
  their runs inserted before that frame's selection. The model tries every
  place of each row's runs among the redo pieces, in row order, and refuses
  the case if the resulting slots or ages differ.
* What the model refused before, it still refuses: a short blanking under
  50 ns (23 and 6 cycles tried), two short blankings in a row, and a late
  frame with a dirty tile outside the named early rows. It also refuses early
  rows for a frame that is not late and more early rows than the frame has.
* The new timing check was seen to fail once on a bad input: late_abandon
  with both row-0 tiles changed in its late frame 3 and early_rows {3: 1}
  gives "the building list after the redo depends on when a late row comes".
* The model has no check target of its own beyond what generate_cases.py
  runs: the CRC self-test, the decoder check of every list and each case's
  purpose check, all passing.

Figures
-------

``signoff run --only lock,design,bench,coverage,mutants``:

================== ==================================
check              result
================== ==================================
lock               3 of 3
design             14 of 14
bench              18 of 18 (68 s)
coverage lines     98.28 % (2063 of 2099)
coverage branches  97.10 % (938 of 966)
mutants            90 % (27 of 30 all, 18 of 20 control)
================== ==================================

The bench-only run (tests-bench) also passed 18 of 18. The runs took 1.4 s
(late_abandon+late_row_redo) and 2.3 s (backpressure+reset_redo) of the 40 s
limit. Survivors 12, 23, 26, 101 and 108 remain. Nothing failed.

Design review, "covered by"
---------------------------

* L1: none needed. Within the 10 us blanking the frame after a late frame
  is never late (specification, Scheduler, late frame), and the model
  refuses two short blankings in a row. late_abandon and grant_change run
  one late frame each.
* L3: late_row_redo. The late frame's row is reported 90 core cycles into
  the redo and joins the waiting list. A late row between redo pieces is not
  run.
* L6: reset_redo. A pixel reset (frame 2) and a transport reset (frame 4)
  are each seen about 70 core cycles into the redo, after its pieces. A
  reset between redo pieces is not run.
