Run r20: the portrait layout's floorplan, trunk and hold repair
===============================================================

The portrait derivative is release 3.0's RTL in the outline turned by 90
degrees, 190.890 x 267.246 um (plan, Portrait derivative). The trials below
were built in the working tree at eight threads against the 950 MHz
constraints, each into a build folder of its own, and judged at placement,
at the clock tree stage and on the routed layout in the flow's own timer.
Release 3.0's layout (run r19) is the reference.

First attempts
--------------

The three-band plan was first drawn with encoder 1's cache copies in the
south-west corner and every memory upright (R0, MY). The placement came out
as planned, with 5% less wire than release 3.0's (671,575 against
707,100 um of half-perimeter wire), but the clock tree stage stopped::

    the encoder_1 memory branch arrives 169.9 ps at the fast corner, later than its target 143.9

The cache copies' clock pins stood 109 to 133 um from encoder 1's region
gate, and a memory's clock pin lies at the top of its pin edge, so the north
band's clock pins were at the far side of their band. The north band's
memories were turned upside down (MX, R180) and encoder 1's caches moved
beside the middle of the south edge. The first route of that floorplan then
stopped on 1,449 memory pins without an access point (``DRT-0073``): an
upside-down memory's M4 pins are counted from its top, and the floorplan
script had snapped its origin to the pitch as for an upright one. The script
now offsets such an origin so that the pins lie on their tracks.

Trials
------

* p1 and p2 (commit af17dd2). The first placement, which the second review
  of the plan read (design review, rows D4 and D5), and its routed layout.
  Every gate came within three stretches (encoder 0's tap 209 um from the
  root gate). The ECO stage found 28 ends under the 15 ps hold margin
  (``pix_data[17]`` into ``u_input.u_position.in_data[17]`` at 10.6 ps, the
  others scan inputs at 13.6 ps or more) and padded every end that met the
  margin narrowly as well, with 2,202 cells. The review then found encoder 1's
  cache copies facing the back of the odd line buffer across 12.28 um (row
  D4), which the floorplan check fails.
* p3. p2's floorplan with hold cells in the ECO stage only at the ends that
  miss the margin: 33 cells (3 at ports, 30 at scan inputs) in place of
  2,202, and the same +15.0 ps of hold at FF in the flow.
* p4. Encoder 1's cache copies turned MY, their pins facing east into the
  datapath, with 17 um between the line buffer's back and theirs for the
  ``clk_core`` pin, the root gate and the trunk. The floorplan check passes.
  Before the ECO, 69 ends were under the margin on the routed layout (25
  ``pix_data`` inputs from 6.7 ps, 43 scan inputs, one functional path).
* p5 (commit fd6b2f0, the release floorplan). The hold repair on the global
  routes also gives cells only to the ends that miss the margin.

The placed cells and hold cells are from the layout figures and ``make
hold-cells``; the other figures are the flow's, at SS unless noted:

==================================== ========== ========== ========== ========== ==========
figure                               r19 (3.0)  p2         p3         p4         p5
==================================== ========== ========== ========== ========== ==========
global route, tracks over the        570, 555   44, 36     44, 36     68, 64     68, 64
adjusted capacity, before and after
repair
setup, clk_core                      +24.4 ps   +29.3 ps   +29.4 ps   +29.1 ps   +29.3 ps
hold at FF before the ECO            +10.6 ps   +10.6 ps   +10.6 ps   +6.7 ps    +7.1 ps
hold at FF, final                    +17.0 ps   +16.9 ps   +15.0 ps   +15.1 ps   +15.1 ps
hold cells, global route repair      2,210      2,336      2,336      2,306      1,541
hold cells, ECO stage                2,229      2,202      33         78         99
region gates (ps)                    112 to 120 112 to 123 112 to 123 112 to 122 112 to 122
latest leaf                          308.2 ps   314.6 ps   314.6 ps   313.5 ps   312.9 ps
core clock pins with memories,       50.4 ps    58.9 ps    58.9 ps    57.3 ps    57.3 ps
clock tree stage
placed cells                         106,490    104,982    \-         103,131    102,387
utilization                          54.6%      54.4%      54.0%      54.1%      54.0%
==================================== ========== ========== ========== ========== ==========

Of p5's 1,541 cells on the global routes, 98 serve ports, 833 scan inputs and
610 functional paths. Of its 99 in the ECO stage, 25 serve the ``pix_data``
inputs, 64 scan inputs and 10 functional paths. The ``pix_data`` inputs lose
up to 8 ps between the global routes and the routed wires in every trial, so
the ECO stage mends them on the extracted layout, one cell at each ``D`` pin.

Trunk
-----

The clock tree stage's trunk on p4 and p5 (the taps are the same)::

    trunk scheduler   143.4 um, 1 buffers
    trunk rate        188.0 um, 2 buffers
    trunk input       183.2 um, 2 buffers
    trunk encoder_1    81.5 um, 1 buffers
    trunk encoder_0   210.2 um, 2 buffers

Encoder 0's tap is the farthest, 210 um in three stretches, and its gate
arrives at 122.2 ps, against 122.9 ps for release 3.0's farthest gate at
199 um. No fourth stretch was needed (row D1). The memory branches meet
their lead at the fast corner, and at the slow corner the earliest memory
clock pin (258.4 ps) sets the skew of 57.3 ps over every core clock pin,
within the flow's 60 ps (the 70 ps guard less its 10 ps allowance for
routing and extraction).

Routed wire
-----------

Signal and clock wire of the final layouts (``scripts/wire_by_layer.py``),
in um:

====== ========== ==========
layer  r19 (3.0)  p5
====== ========== ==========
M2     117,469    106,636
M3     226,827    223,420
M4     177,423    158,000
M5     154,336    150,055
M6     126,097    88,082
M7     76,137     78,141
all    878,288    804,334
====== ========== ==========

The portrait layout has 8% less wire. The FIFO read and its copies run
north and south from the input region over shorter distances, and encoder
0's line buffers lie closer to its logic, while encoder 0's words to the
rate buffer travel further (design review, Portrait derivative review).

Not run here
------------

The trials were judged in the flow's timer. The sign-off of the release
floorplan is run r21.
