Run r5: power grid
==================

Commit 8d65381, ``make layout`` from synthesis, four threads, 3 min 54 s,
then the sign-off command's drc group (``--out build/signoff/grid-drc``,
19 min) and its power and ir groups (``--out build/signoff/grid-ir2``,
17 min) on that layout, each with four cores. The grid is the one that the
plan's power grid section describes.

Run r4 failed two checks of the grid::

    fail rule/M7.W.2: 35 of 'Max. horizontal width of M7 : 640nm' at
    (133.62, 127.26) in replay_compressor, (133.62, 132.27) in
    replay_compressor, (133.62, 116.46) in replay_compressor and 32 more
    fail drop/VSS: 3.2947 % (at most 3), 23.1 mV at
    g_encoders.u_encoder_1.u_cache.u_cache_copy_0.u_macro (78.047, 16.08)

Diagnosis
---------

The M6 and M8 straps both ran horizontally, and every M6 strap lay under an
M8 strap. The M6 to M8 connection therefore placed one via array along each
overlap, and its M7 landing was a strip 262.9 x 0.272 um on a vertical
layer. Each of the 35 markers spans x 2.197 to 265.049 um. The strips also
crossed every vertical M7 track every 5.4 um, and M7 was 8% used at global
route.

Each register file takes 5.3 mW at the workload (4.3 mW of its Liberty
power and the 1.0 mW that the limits add), 7.57 mA a rail in 8.36 x 28 um.
One core M5 strap of each net crossed it, so the current went through
18 V4 vias and six M5 to M6 vias of two cuts. In r4's VSS voltages
(``ir/VSS.voltage.csv``) the register files stood about 9 mV above the cells
beside them, and the 10.8 um M8 and
M9 mesh gave up to 10 mV elsewhere and 14 mV around the caches.

The sign-off configuration listed 20 feed points on ``VDD`` while the grid
script wrote 24 for the frozen outline, so r4's 2.97% on ``VDD`` was not the
layout's figure.

Fix
---

* M8 is joined to the vertical M5 straps by stacked vias of four rows of
  cuts at a 0.078 um pitch. The landings are 0.054 x 0.288 um on M6 and
  0.032 x 0.288 um on M7. M6 moved into the gaps between the M8 straps so
  that no landing meets an M6 strap of the other net.
* M8 and M9 went from a 10.8 to a 5.4 um pitch a net, which halves the
  mesh's sheet resistance to 1.35 ohm a square.
* Each register file has its own grid of four M5 straps a net at 2.16 um,
  with eight-row stacks onto every M8 strap, and no halo above and below,
  since the two copies of a cache stand 0.08 um apart.
* The feed points are written by the grid script, copied into
  ``signoff/replay_compressor.power.toml`` by ``make power-sources``, and
  included by the sign-off configuration. ``make check-power-sources``
  fails when the copy differs from the grid. Run on r4's own list against
  r4's grid, it failed on the four missing ``VDD`` points::

      +    ["M9", 256.960, 27.160],
      +    ["M9", 256.960, 77.160],
      +    ["M9", 256.960, 127.160],
      +    ["M9", 256.960, 177.160],
      build/tests/power_sources_r4.toml differs from the grid's feed points; run make power-sources

  ``make test-power-sources`` repeats that failure on a copy of the
  committed list short of one point.

Before the deck ran, the grid's shapes in the floorplan's DEF were measured
against the width, spacing and enclosure rules of M5 to M9 and V5 to V8
with a short script outside the project. It found r4's 35 M7 strips, at the
markers' places, and no shape on the new grid.

Eight-row stacks in the core were tried first. They also passed those
rules, but their 0.6 um M6 landings raised the global route's overflow to
738 tracks (637 of them on M6), so the core stacks have four rows.

Results
-------

================================= =============== ===============
figure                            r4              r5
================================= =============== ===============
M7.W.2 markers                    35              0
drc markers beyond stock blocks   35              0
drc markers of stock rules        96,568          53,601
IR drop, VSS                      3.29% (23.1 mV) 1.68% (11.7 mV)
IR drop, VDD                      2.97% at 20     1.59% (11.1 mV)
                                  of 24 points    at 24 points
global route, tracks over         121             393
global route, edges short         0               0
M7 capacity after derating        782,054         931,330
M7 use at global route            8.3%            21.3%
router markers                    0               0
setup, clk_core, SS (flow)        +44.3 ps        +38.0 ps
hold, FF (flow)                   +7.8 ps         +9.3 ps
cells after finish                108,143         108,504
power, workload                   84.8 mW         84.8 mW
================================= =============== ===============

The drc group passed with no marker beyond those that stock blocks have.
The stock rules' markers fell mostly because the M6 to M7 via strips are
gone (V6.M7.AUX.2: 22,299 in r4, none now). The worst drop is still at the
register files, both rails within 0.6 mV of the plan's estimate of
11.5 mV, and the busiest feed point carries 10.2 mA. A first power and ir
run (``build/signoff/grid-ir``) gave the same drops and failed only on r4's
pending row for ``drop/VSS``, under which nothing failed. That row and the
one for ``rule/M7.W.2`` are removed from the pending list::

    PASS  drc          3 of 3 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1047 s
    drop/VDD pass 1.5861 % (at most 3), 11.1 mV at
    g_encoders.u_encoder_0.u_cache.u_cache_copy_0.u_macro (132.767, 146.544)
    drop/VSS pass 1.6776 % (at most 3), 11.7 mV at
    g_encoders.u_encoder_1.u_cache.u_cache_copy_0.u_macro (78.047, 16.08)

Not checked
-----------

* The rest of the sign-off (timing, electrical, LVS, routing, antennas,
  the testbench checks) did not run on this layout. The flow's own timing
  and router check are the only figures for them here.
* The deck runs on the command's sample of 108 of the die's 540 windows.
* Current density in the grid is not judged by the command, and was not
  checked against any limit here (ASAP7 gives none).
* The mesh and concentration terms of the plan are hand estimates.
