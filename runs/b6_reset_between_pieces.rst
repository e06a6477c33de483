Run b6: a reset between two redo pieces
=======================================

Review row L6 asks what a pixel or transport reset does during the
end-of-frame work. In run b5 both strikes of reset_redo were seen after the
redo's last piece, so a reset between two pieces had not been run. We added
the case reset_between_pieces. In it, each reset is seen after the redo has
inserted its first abandoned piece and before it inserts the second. The
bench ran on the RTL of commit f2622d0 in a sign-off run limited to lock,
design and bench.

The 12 bench runs stay at 12, because the new case joins a short run:

* ``+test=backpressure+reset_redo+reset_between_pieces``

make model regenerates every existing case byte for byte (git diff shows no
change under tests/cases). The new case passes on the current RTL.

Why a tall frame
----------------

The redo visits the 128 (row, half) slots in order, one slot a core cycle.
Slot ``2r + h`` belongs to row ``r`` of half ``h``. Two pieces are therefore
apart by the distance of their slots. In narrow() (two tile rows) that
distance is at most 3 cycles, which no line-start event can hit. With 16
tile rows, a piece in row 0 of half 0 and one in row 15 of half 1 are 31
cycles apart.

Geometry and sequence
---------------------

* W = 48 (one 48-pixel tile column a half) and H = 1024 (16 tile rows). A
  line has 24 valid cycles and 2 blank cycles (26 cycles, P_line 32), with
  12 lines after the window and 20 us of frame blanking. GRANT 12000 gives
  B_line = 6,000 bits, and every list is sent at 192. There are 8 frames.
* Frame 1 changes (h0,r0,c0) and (h1,r15,c0), which gives list 2 =
  {(0,0,0,0), (1,1,15,15)}. Frame 2 codes list 2 with tl_ready low from
  line 0. Row 0 of half 0 holds 512 words and row 15 of half 1 holds 320, so
  both rows are abandoned and the redo has two pieces, at slots 0 and 31.
  Frame 2 also changes (h0,r1,c0).
* A pixel reset comes at line 1026 of frame 2, the third line below the
  window, 55 clk_pix cycles (116 ns) after the last kept word. tl_ready
  rises at line 1027.
* Frame 3 codes nothing and is a full update (list 3, coded in frame 4).
  Frame 4 changes the same two tiles again (list 4). Frame 5 codes list 4
  with tl_ready low (327 and 384 words, both rows abandoned), and a
  transport reset comes at its line 1026. Frame 6 codes nothing and is a
  full update (list 5, coded in frame 7).
* Expected result: neither struck frame leaves a list, so frames 3 and 6
  code nothing, and the full updates are coded in frames 4 and 7.
* The twelve lines below the window outlast the end-of-frame work (its
  selection ends about 440 ns after the last kept word), so a copy can put
  the reset at any step of that work by moving its line.

Timing in the RTL
-----------------

We measured with a probe bound into the scheduler in a private build (not
kept), with the simulator, for seeds 1 to 7. t is the frame's last row
report, which came about 20 ns after the last kept word. The redo started
at t + 67 in both struck frames.

================================ ==================================
event                            core cycles after t, seeds 1 to 7
================================ ==================================
first piece (0,0,0,0) inserted   69
pixel reset seen (frame 2)       83 to 84
transport reset seen (frame 5)   83 to 86
second piece (1,1,15,15)         100 (copy with the resets at line
inserted                         1027, every seed)
selection starts                 197 to 198 (unstruck frames)
================================ ==================================

The pixel reset was seen 14 to 15 cycles after the first piece and 16 to 17
before the second. For the transport reset the margins were 14 to 17 cycles
on each side. The scheduler stopped the redo at the reset, and the second
piece was never inserted. The generator's own timeline gives 14.0 and 17.0
cycles for both strikes.

Where the reset falls
---------------------

We generated private copies of the case with both resets moved (not
committed). The model gives each copy the same expected packets as the
case, since every reset in the frame's lines drops the list.

================= ========== =============== =============================
resets at line    seen at    step            bench (seed 1)
================= ========== =============== =============================
1025              t + 38     abandon window  pass
1026 (the case)   t + 84     between pieces  pass
1027              t + 131    after piece 2   pass
1034              t + 374    after selection fail
================= ========== =============== =============================

The copy with the resets after the selection fails::

    half 0 packet 1088: received header 10310000000c30003c00000000000000 with
    8 words, expected 10300000000c30002400000000000000 with 5

The list selected before the reset (list 3, three rectangles) is coded in
frame 3, as the specification says a list that is already selected should
be. The case expects the full update's single rectangle there.

Model
-----

* reset_between_pieces_shown holds the checks of reset_redo and adds three
  more. Every row of each struck list must hold at least 256 words, so that
  it is sure to be abandoned. The redo must have at least two pieces. In the
  generator's timeline, the reset must be seen at least 8 core cycles after
  the first piece and 8 before the second.
* The timeline takes the RTL figures above: the last row's runs 20 ns after
  the last kept word, the piece of slot ``s`` 70 + ``s`` cycles after them,
  and a reset seen 3 ns after it is asserted.
* The check was seen to fail on all three moved copies.

Figures
-------

``signoff run --only lock,design,bench -j 4`` (own output folder):

======= ====================
check   result
======= ====================
lock    3 of 3
design  14 of 14
bench   18 of 18 (53 s)
======= ====================

The joined run took 8.0 s of the 40 s limit (2.3 s in run b5 without the
new case). The probe runs in the simulator passed for seeds 1 to 7.
Coverage and mutants were not run.

Limits
------

* The specification gives the same outcome for a reset anywhere from the
  frame's last row to the end of the selection. The case therefore tells a
  reset between pieces apart from one after the selection, but not from one
  before the first piece or after the last.
* A redo that went on inserting pieces after the reset would not show at
  the ports. The next frame is a full update, and its single rectangle
  absorbs any such piece.
* Both pieces go into free slots, so no merge scan runs during the redo.
  A reset during a merge is not run.
* The generator's timeline holds figures measured on this RTL. If the
  scheduler's timing changes, the probe must be run again, because the
  check cannot see where the pieces really fall.
* A transport reset inside the abandon window, while an encoder finishes its
  last line, is still not covered (row L6).
