Run r1: first synthesis, placement and trial clock tree
========================================================

Commit b53c6b0, ``make cts_trial`` from a clean build folder, four threads,
78 s from RTL to the trial tree.

Synthesis
---------

The first synthesis of the whole RTL at the slow corner gave 90,284 cells,
20,047 of them registers, and 23,494 um2 with the macros.

================== ======= ===========================================
unit               cells   note
================== ======= ===========================================
slice_encoder (0)   27,857 input buffer, four pipeline stages, packer
slice_encoder (1)   28,424
update_scheduler    12,351 lists, selection, multiplier
rate_buffer          7,727 tags, staging, output FIFO
tile_signature       6,948 two CRC engines, 960 open-CRC flops
pixel_input          5,661 FIFO of 8 x 122 bits and three copies
register_port        1,157
core_clocking          137
top                     22
total               90,284
================== ======= ===========================================

Every register costs about three cells on ASAP7: the scan flop has only an
inverted output, so each keeps an inverter to hold the RTL's polarity, and
most have an enable mux.

``ENCODER_COUNT``. The plan's rule is to keep two encoders unless one
encoder brings the count nearer 50,000. With one encoder the count would be
about 62,000, which is nearer. We keep two, because one encoder codes at
most 1,275 Mpixel/s and the specification's locked goal is 1,900 Mpixel/s
(the whole stream of a 3,840-wide panel at 475 MHz). The locked planned size
is 100,000 cells, against which 90,284 stands.

Floorplan and placement
-----------------------

================================ ==============================
item                             result
================================ ==============================
core                             261.0 x 186.6 um, 1.399:1
die                              265.4 x 190.9 um
utilization at the floorplan     52.0% (cells, scan flops, taps
                                 and macros over the core)
scan                             19,979 flops in 16 chains, 68
                                 synchronizer and reset flops
                                 left out
placed slack, clk_core           +38.0 ps, no failing endpoint
placed slack, clk_pix / tl / cfg +566.6 / +422.7 / +1,471.8 ps
SLVT share after placement       2.1%
core flops behind the root gate  99.48% (95 always-on flops)
================================ ==============================

Trial clock tree
----------------

================ ========= =======================
item             arrival   budget (limit)
================ ========= =======================
root gate        25.8 ps   60
encoder_1 gate   124.3 ps  150 (180)
encoder_0 gate   134.5 ps  150 (180)
input gate       170.7 ps  150 (180)
scheduler gate   172.0 ps  150 (180)
rate gate        188.1 ps  150 (180), over
leaves           319-331   350
skew, all        11.4 ps   80
================ ========= =======================

The tree builder balances the leaves by feeding the smaller regions' gates
later, so the rate gate, with the fewest flops, came in last. The leaves and
the skew over all 18,319 core flops and macro pins meet the plan with room.
The routed tree must place the rate and scheduler taps so that their gates
arrive by 150 ps.

What was not checked here: hold, shift-mode timing, the power grid's DRC
and drop, and routing.
