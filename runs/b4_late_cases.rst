Late-frame and empty-selection cases on release 1.0
===================================================

Two directed cases were written by the model from the specification of
release 1.1, before the RTL change, and run on release 1.0's RTL:

* ``late_abandon``: ``tl_ready`` held low through frame 2, which abandons
  both its rows, then a blanking of 25 ``clk_pix`` cycles (53 ns), so that
  frame 3 starts during the redo and codes nothing; frame 4 must send frame
  2's changes with the abandoned tiles.
* ``unfit_list``: a grant whose ``B_line`` of 2,000 bits fits no tile column
  for frames 0 to 2, then a larger grant, read through ``STATUS``,
  ``LIST_INFO`` and ``IRQ_STATUS`` after every frame.

The base configuration's function groups (``signoff run
signoff/replay_compressor.toml --only lock,design,bench,gatesim,coverage,mutants``,
commit 57cbd1e) failed both cases and nothing else::

    FAIL  bench        16 of 18 items passed, 128 s
            fail run/test=late_abandon: ... after frame 3: LIST_INFO reads count 2, bit rate 192,
                 list 3, expected count 3, bit rate 192, list 3
            fail run/test=unfit_list: ... after frame 0: LIST_INFO reads count 0, bit rate 192,
                 list 0, expected count 0, bit rate 0, list 0
    FAIL  gatesim      20 of 24 items passed, 1617 s
            fail synth/test=late_abandon: fails from seed1, seed2, seed3, ones: ...
            fail synth/test=unfit_list: fails from seed1, seed2, seed3, ones: ...
            fail final/test=late_abandon: fails from seed1, seed2, seed3, ones: ...
            fail final/test=unfit_list: fails from seed1, seed2, seed3, ones: ...
    ERROR coverage     1 of 2 items passed
            error run: run test=late_abandon of replay_compressor_tb does not pass
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=late_abandon of replay_compressor_tb does not pass

The list selected after frame 2 lacks the redo's rectangle: the start of
frame 3 cleared the record of abandoned rows and emptied the list that the
redo reads. With every error reported, the run went on to lose tile row 0 of
half 0 and tile row 1 of half 1::

    half 0 packet 192: received header 10310400002030006c00000000000000 with 14
         words, expected 10320000002030007c00000000000000 with 16
    half 1: 64 packets missing from packet 256, header 10380400002030007c00000000000000

``unfit_list`` read a bit rate of 192 after every selection that admitted
nothing (frames 0, 1, 2 and 5). Its ``list_pending``, interrupt and packets
agreed with the model.

The failures stand in ``signoff/pending`` as the base's open items, each
with its figure, so the base configuration is OPEN on these cases alone.
On a copy of the RTL with the change of ``eco/eco1_rtl.patch``, the same
bench passed all 18 items, coverage read 98.3% of lines and 97.1% of
branches, and the mutant check caught 27 of 30 and 18 of 20 (scratch
configuration; the ECO's own configuration repeats these in run r9).

Not run: two late frames in a row, a reset during the redo, and a row report
of the late frame during the redo (see the design review, rows L1, L3, L6).
