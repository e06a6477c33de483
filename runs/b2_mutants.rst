Mutant runs
===========

The first mutant run stopped before any mutant: with no mutant on, the
workload run failed on the RTL as the mutant check reads it (Yosys with
read_slang, flattened)::

    error run: with no mutant on, run test=workload of replay_compressor_tb does not
    pass on the RTL as Yosys reads it: ... half 1 packet 0, header
    1018000001e030008000000000000000: payload word 1 is 1555646e..., expected 1531645d...

A register-by-register comparison of the two simulations found the first
difference in encoder 1's input buffer, right after a kill. The store
``pairs[62*(kill ? 4'd0 : pair_write) +: 62] <= word`` becomes a shifted mask
with a negative-offset select in the Yosys output, which Verilator 5.046
reads the wrong way round (Icarus runs the same netlist correctly). Every
write through a part-select with a variable base was rewritten as one enable
a slot (commit 4500415), with array reads bounded and loop variables local to
each block. All twelve runs then passed on both readings.

The second run caught 19 of 30 mutants over all modules, against 26 needed,
and 17 of 20 in control logic (14 needed). Each survivor got a test that
shows its effect at the ports (commit be3837a):

================================ ================ ==========================================
mutant                           caught by        what it changes at the ports
================================ ================ ==========================================
segment width bit 6              basic            the header's width (windows 1,000 wide)
CRC lane select bit 5            basic            a stored signature overwritten, the tile
                                                  sent again in the next frame
rectangle row, slot 5            many_regions     a rectangle below row 16 grows in an
                                                  absorption
input valid stuck at 1           basic            gaps in ``pix_valid`` shift the pixels
redo column match bit 0          backpressure     a redone rectangle loses a column
closing-word count bit 3         reset_core       a closed packet keeps its stated length
transport reset seen, delayed    reset_tl         credits not reloaded, later rows lost
fit row bit 3 (control)          many_regions     the fit runs past row 8
================================ ================ ==========================================

The third run caught 26 of 30 and 18 of 20, which passes both bars with no
margin on the first. The survivors left change nothing at the ports:

* root enable term of the rate region stuck at 1: that term is already in
  the encoder terms, so the root gate only stays open longer;
* the pixel side's configuration acknowledge: it reloads the same held data;
* one bit of the status change compare: repeats an unchanged snapshot;
* one CRC bit inverted: the CRC is linear, so every signature moves by the
  same constant and every comparison is unchanged;
* a hold counter's reset value (control): it ends within 15 cycles, before
  any read of the line above;
* a group-emit flag stuck at 1 on pipeline data (control): the data is used
  only with its valid bit.
