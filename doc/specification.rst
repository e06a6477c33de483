Panel-replay compressor specification
=====================================

The panel-replay compressor sits in the display path of a USB4 host router,
one instance per DisplayPort tunnel. It receives the pixel stream of one
tunnel, finds the 128x64-pixel tiles that changed since the previous frame,
and sends only those regions into the transport layer, coded at 8 to 12 bits
per pixel and paced at the bandwidth that the connection manager grants. It
holds no frame store: coding lags detection by one frame.

This document is the specification that the RTL, the reference model and the
testbench are written from. The floorplan and clocking are in the
implementation plan, the port protocol and register map in the interface
specification.

Terms
-----

* Half: the left or right half of every line. Half 0 is the left half and is
  coded by encoder 0, half 1 the right half, coded by encoder 1.
* Active region: the window of each half that the block looks at. Pixels
  outside it are dropped at the input.
* Tile: 128x64 pixels of one half, counted from the top left corner of the
  active region. A half has ``C = ceil(W/128)`` tile columns and the frame has
  ``R = ceil(H/64)`` tile rows, where ``W`` and ``H`` are the active width of
  a half and the active height. The last column and row may be partial.
* Global column: tile columns of both halves numbered left to right, half 0
  as ``0 .. C-1`` and half 1 as ``C .. 2C-1``.
* Rectangle: an inclusive range of global columns ``c0 .. c1`` and tile rows
  ``r0 .. r1``.
* Segment: the part of one rectangle that lies in one half, on one line. A
  rectangle that spans both halves has two segments on each of its lines.
* List: at most 8 disjoint rectangles, with one bit rate, that the encoders
  code in one frame.

Pixel format and geometry
-------------------------

A pixel is 30 bits, ``{R[9:0], G[9:0], B[9:0]}`` with R in bits 29:20.
Every ``clk_pix`` cycle with ``pix_valid`` carries four pixels, two of each
half: ``pix_data[29:0]`` is the pixel at even x of half 0, ``[59:30]`` the
pixel at the next x, ``[89:60]`` and ``[119:90]`` the same pair of half 1.

Position counters run in the ``clk_pix`` domain. ``pix_line_start`` marks the
first valid cycle of a line, whose pairs sit at x = 0 and 1 of each half.
``pix_frame_start`` marks the first valid cycle of a frame and implies a line
start; that line is y = 0. Each further valid cycle advances x by 2. A
valid cycle is kept when ``WINDOW_Y <= y < WINDOW_Y + H`` and
``WINDOW_X <= x < WINDOW_X + W``. Both halves use the same window.
``WINDOW_X`` and ``W`` are even, so a pair is kept or dropped whole.

Limits: ``64 <= W <= 1920`` and even, ``1 <= H <= 4096``, ``WINDOW_X + W``
at most 2047, ``WINDOW_Y + H`` at most 8191. At most 2,048 tiles are held
(``R`` at most 64, ``C`` at most 15).

Timing rules for the pixel stream (the testbench keeps to them):

* ``pix_valid`` may be high in every cycle. Between the last kept word of a
  line and the first of the next there is no minimum gap.
* Between the last kept word of a frame and the first of the next frame there
  are at least 50 ns. A shorter blanking can bring the next frame's first
  word to the core before the previous frame's last row is reported, which
  the block does not handle. A frame that starts before the end-of-frame
  work of the one before it has finished is late (scheduler section): it
  codes nothing, and the next list is coded one frame later. The work took
  at most 1,852 core cycles (2.2 us at 850 MHz, 2.0 us at 950 MHz) in a
  random search of 19,200 frames, so a blanking of 10 us leaves every frame
  on time there. Reasoning bounds the work only at about 30,000 cycles
  (35 us), for a full list with every row of both halves abandoned.

Input FIFO word
---------------

Each kept cycle writes one 122-bit word into the input FIFO, at the rising
edge of ``clk_pix`` that samples it:

======== ======================================================
bits     contents
======== ======================================================
119:0    the four pixels, as on ``pix_data``
120      ``sol``: the first kept word of an active line
121      ``sof``: the first kept word of a frame (with ``sol``)
======== ======================================================

The write pointer steps at the same edge, so everything that the core needs
about a frame reaches it with no later ``clk_pix`` edge, and ``clk_pix`` may
stop right after the edge that samples a frame's last kept pair. The read
side takes one word in every core cycle in which one is present, and never
waits. In the core, ``x`` (pair index within the half, counted
from 0 at ``sol``) and ``y`` (active line, counted from 0 at ``sof``) are
derived from these flags by each consumer.

Tile signatures
---------------

Each tile gets a CRC-32 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
shifted most significant bit first, no final inversion) over its pixels in
raster order. Each FIFO word feeds 60 bits to each half's engine, the pixel
at odd x in bits 59:30 and the pixel at even x in bits 29:0, processed from
bit 59 down to bit 0, so the pixel at odd x enters first within each word.

The CRCs of the previous frame are held in the 256x256 memory. Tile
``(r, h, c)`` (row, half, column within the half) lives in word
``{r[5:0], h, c[3]}`` at bits ``32*c[2:0] + 31 .. 32*c[2:0]``.

When the last pair of a tile has been absorbed (line ``64r + 63`` or the last
active line, and the last pair of the column), its CRC is compared with the
stored one and written back. A tile is dirty when the two differ, or when
the signature unit is in full-update state. At the end of each tile row the
unit reports the row number and a 30-bit mask whose bit ``g`` is set for a
dirty tile in global column ``g``.

Full-update state is set by a core reset, by a reset of the pixel or
transport side seen by the core, by a write of ``CONTROL.full_update`` and by
a change of ``W`` or ``H``, which also empties the building list, the
remainder and the coding list that was selected for the next frame, and
stops any end-of-frame work still running. It holds for the next frame that starts after it
was set and ends with that frame's last row, so every tile of that frame is
reported dirty and its CRC written.

Scheduler
---------

The scheduler keeps one building list of up to 8 rectangles in slots 0 to
7, each with an age (frames waited, 4 bits, saturating at 15). Slot 8 is a
temporary slot.

Insertion of a rectangle X (the same procedure serves every step below):

1. If X is one tile row high and some slot holds a rectangle with
   ``r1 = X.r0 - 1`` and the same ``c0`` and ``c1``, that rectangle gets
   ``r1 = X.r0`` and its age becomes the larger of the two. The lowest such
   slot is taken, and absorption (step 3) follows.
2. Otherwise X goes into the lowest free slot of 0 to 7. If none is free, X
   goes into slot 8, and the pair of slots ``(i, j)``, ``i < j``, among 0 to
   8 whose merge adds the least area is merged. The added area is the
   bounding box's tile count less the two rectangles' tile counts (negative
   where X overlaps the other rectangle). Pairs are taken in the order (0,1),
   (0,2) .. (0,8), (1,2) .. (7,8), and a later pair replaces the best only
   with a strictly smaller added area. The bounding box goes into slot ``i``
   with the larger age, slot ``j`` is freed, and if slot 8 is still occupied
   its rectangle moves to slot ``j``.
3. Absorption: while two occupied slots overlap, the first overlapping pair
   ``(p, q)`` in the order (0,1), (0,2) .. (6,7) becomes their bounding box in
   slot ``p``, with the larger age, and ``q`` is freed.

The list therefore stays disjoint after every insertion.

During a frame, each reported row ``r`` is split into runs of consecutive
set bits of its mask, lowest column first, and each run ``(c0, c1, r, r)``
is inserted with age 0. Rows arrive in order, so a run extends a rectangle
that ended on the row above with exactly its columns.

At the end of a frame (after the last row was inserted) three steps follow:

1. Redo: for each tile row ``r`` in ascending order and each half ``h`` whose
   encoder abandoned row ``r`` during this frame, every rectangle of the
   list that this frame coded that crosses row ``r`` and has a column in
   half ``h`` gives a rectangle ``(max(c0, lo_h), min(c1, hi_h), r, r)``
   with age 0, which is inserted, in the list's order. ``lo_h .. hi_h`` are
   half ``h``'s global columns.
2. Selection, which splits the building list into the next coding list and
   the remainder (below).
3. The remainder, each of its rectangles one frame older (age plus one,
   saturating at 15), becomes the new building list, inserted piece by piece
   into an empty list in the order the selection produced them.

An abandon counts for the redo when an encoder reports it during the frame
or until 64 core cycles after the runs of the frame's last row are
inserted, since the encoders finish the last lines behind the signature
unit (at most the 16 pairs of their input buffer and 8 pipeline stages,
about 31 cycles).

Line cost. For a tile row ``r`` and a set of rectangles, ``T_r`` is the
number of tiles of the rectangles in that row, and ``K_r`` the number of
segments (a rectangle that spans both halves counts twice). At bit rate
``b`` (in 1/16 bit per pixel, 128 to 192) one line of that row costs, in
bits::

    cost_r(b) = floor(T_r * 128 * b * 17 / 256) + 1152 * K_r

The factor 17/16 covers the packet header word that precedes every 16
payload words, and 1,152 bits a segment cover the rate-control overshoot, the
padding of the line's last word and the packet that carries the end of the
line.

Budgets. ``G`` is ``GRANT`` (1/64 bit per core cycle) as the core holds it
when the end-of-frame work starts. ``G``, ``P_line`` and ``P_frame`` are
sampled together, once, when the runs of the frame's last row have been
inserted, which with a blanking of 10 us is always before the next frame
starts. ``P_line`` is the shortest interval between two
consecutive active line starts seen in the frame, in core cycles, rounded
down to a multiple of 32, and at most 65,504 (0xFFE0). A frame with one
active line, or with every line longer than that, gives 65,504. ``P_frame``
is the interval between the last two frame starts, rounded down to a
multiple of 1,024, or none after a core reset until two frame starts have
been seen. Both are counted between the core's reads of the start words, so
before rounding they can differ from the intervals at the pixel port by up
to two core cycles, and a value near a multiple of 32 or 1,024 can read as
either neighbour. Then::

    B_line  = floor(G * P_line / 64)
    B_frame = floor(G * P_frame / 64)

Selection. Slots are visited in order of descending age, and by ascending
slot index within one age. Each visited rectangle is admitted at the lowest
rate, ``b = 128``, against the rows' costs of what was admitted before it:

1. If every row of the rectangle fits (``cost_r(128) <= B_line`` with the
   rectangle added), it is admitted whole.
2. Otherwise, if its first rows fit, the largest band ``r0 .. r0+k-1``
   (``k >= 1``) in which every row fits at full width is admitted. The rest
   ``(c0, c1, r0+k, r1)`` goes to the remainder.
3. Otherwise the largest column span ``c0 .. c0+m-1`` (``m >= 1``) of row
   ``r0`` that fits is admitted. The rest of the row ``(c0+m, c1, r0, r0)``
   and the rows below ``(c0, c1, r0+1, r1)`` go to the remainder, in that
   order, where not empty.
4. If nothing fits, the rectangle goes to the remainder whole.

Scan position. The scheduler keeps a scan position, a tile ``(row, column)``
of the window. A core reset, a pixel or transport reset seen by the core and
a change of ``W`` or ``H`` set it to ``(0, 0)``. The scan tile ``p`` is the
first tile of the building list at or after the scan position in raster
order (row by row, global columns ascending), wrapping past the window's last
tile to its first. The visit above is first made as a trial that changes
nothing. If the trial
admits at least one piece and ``p`` is in one of them, its result is the
selection. If it admits pieces but not ``p``, the visit is made again with
the slot that holds ``p``, ``(c0, c1, r0, r1)``, taken first and split:

* ``(c0, c1, r0, p.r - 1)`` (rows above ``p``) and ``(c0, p.c - 1, p.r,
  r1)`` (columns left of ``p``) go to the remainder, in that order, where not
  empty.
* ``(p.c, c1, p.r, r1)`` is then visited by steps 1 to 4, followed by the
  other slots in the order above.

When a selection admits pieces, the scan position moves to the tile after
``p`` in raster order, from the window's last tile to ``(0, 0)``. A selection
that admits nothing leaves it.

Admitted pieces become the coding list's rectangles 0, 1, ... in the order
of admission. The list's bit rate is the largest ``b`` from 128 to 192 for
which every row's ``cost_r(b) <= B_line`` and, where ``P_frame`` is known,
``sum_r L_r * cost_r(b) <= B_frame``, with ``L_r`` the active lines of row
``r``. If even ``b = 128`` fails the frame bound (only possible with a
shorter frame than the lines imply), the list is sent at 128.

Bound. With ``B_line`` at least 2,240 bits (one tile column at 8 bits per
pixel plus one segment), a dirty tile is sent within ``T`` frames after the
frame in which it was found, where ``T`` is the number of tiles in the window
(tile rows times global columns, at most 1,920), and in the next frame
whenever the whole list fits. The bound holds whether or not the tile is made
dirty again while it waits. A tile of a row that an encoder abandoned counts
as found in the frame that abandoned it, and a tile found in a late frame as
found in the frame after it. Each late frame in between adds one frame. A
core, pixel or transport reset and a change of ``W`` or ``H`` empty the
lists and make the next frame a full update, so the bound starts again from
that frame.

A tile that is not made dirty again can also wait the whole bound, while
tiles found after it come up as scan tiles. In one tile row with a ``B_line``
that fits one tile and not two, a tile in the last global column that is
found together with column 0, followed by one new column in each frame, is
admitted only after the last of them, and is sent ``T`` frames after the
frame in which it was found.

The proof rests on two facts:

* A tile leaves the building list only by being admitted. Insertion, merges
  and absorption only grow the rectangles, and a split passes every tile that
  it does not admit to the remainder.
* Every selection that admits anything admits ``p``. The trial admits ``p``,
  or the second visit takes the piece from ``p`` on first, with nothing
  admitted before it, and steps 1 to 3 then admit at least ``p`` itself (one
  tile and one segment fit any ``B_line`` of 2,240 bits).

Take a dirty tile ``t`` and ``d``, the number of raster positions from the
scan position to ``t``, wrapping (``0 <= d < T``). No tile of the list lies
between the scan position and ``p``, so while ``t`` waits, ``p`` is ``t`` or
comes before it, and moving past ``p`` lowers ``d`` by at least one. ``t`` is
therefore admitted by one of the ``T`` selections from the one at the end of
its frame on, and is sent in the frame after that selection.

The new coding list, with its bit rate, ``G`` and an 8-bit list number,
becomes the active list at the next frame start. The first list that is not
empty after a core reset is number 1, and each later list that is not empty
takes the next number, wrapping from 255 to 0. An empty list codes nothing.

Status: ``list_pending`` is set by a selection that leaves a non-empty coding
list or remainder, and cleared by one that leaves neither, and keeps its
value while no selection runs. Its rising edge
sets the interrupt cause ``IRQ_STATUS.pending``. While it is set the display
engine must send at least one more frame before it stops ``clk_pix``.
``LIST_INFO`` gives the last selection's rectangle count, its bit rate and
the list number. A selection that admits nothing gives a count of 0 and a
bit rate of 0, and the number of the last list that was not empty. (Such a
list is sent at no rate, and the bit-rate rule above applies only to a list
with rectangles.)

A building list that no budget fits. With ``B_line`` below the cost of one
tile column and one segment (2,240 bits at ``b = 128``), no rectangle fits,
and the selection admits nothing. Every rectangle then goes to the
remainder whole, one frame older, in visiting order, as any remainder does
after a selection, and the next frame codes nothing. ``list_pending`` is
set, since the remainder is not empty, and ``IRQ_STATUS.pending`` is set
once, where ``list_pending`` rises. The rectangles wait until a selection's
budget fits them, which needs a larger ``GRANT`` (taken at a frame start) or
longer lines. ``STATUS.list_pending`` at 1 with ``LIST_INFO`` at count 0 tells
software that the update waits for bandwidth. The display engine keeps
sending frames while ``list_pending`` is set, as for any list, so software
that finds the update waiting raises the grant or accepts the cost.

Late frame. A frame starts when the core reads its ``sof`` word. A frame
that starts while the end-of-frame work of the previous frame is still
running (the runs of its last row, the 64-cycle abandon window, the redo,
the selection and step 3) is late, and codes nothing. Unless that
frame start takes a new ``W`` or ``H``, which stops the work as a change of
geometry does, the work goes on unchanged: the redo reads the list that the ended frame coded and the rows
abandoned in it, which the late frame start neither clears nor replaces, and
the selection's list waits for the frame after the late one. While a
non-empty list waits, the end of the late frame starts no selection, so that
frame's changes and every rectangle of the building list stay there with
their ages unchanged, for the next selection, and ``list_pending`` and
``LIST_INFO`` keep the values of the selection whose list waits. Where the
late frame reports a row before the redo ends, the runs of that row are
inserted ahead of the pieces that the redo and step 3 have still to insert,
so the merges depend on when the report comes, but every tile of both stays
in the building list. A frame end that arrives while the previous frame's
work still runs starts no work of its own, and its changes stay in the
building list for the next end of frame. A pixel or transport reset seen by
the core stops the work still running; a list whose selection has not
finished is dropped, and one already selected still waits. A late
frame that follows a selection whose list is empty ends as a frame on time,
with its own redo (of nothing) and selection. Each late frame delays the
lists after it by one frame. The end-of-frame work of a late frame (its row runs,
the abandon window and a redo that finds nothing) takes a few hundred core
cycles, so with a blanking of 10 us the frame after a late frame is never
late. With shorter blankings two late frames in a row each code nothing,
and the waiting list is coded in the first frame that starts after the
end-of-frame work has finished, which needs one blanking longer than that
work.

Encoders
--------

Encoder ``h`` codes, on every active line ``y`` of the frame, each segment
of the active list's rectangles in row ``r = y >> 6`` that lies in half
``h``, in order of increasing x. A segment starts at pixel ``x_s = 128 * c``
of its first half-local column and has ``n = min(128 * (c_last + 1), W) -
x_s`` pixels. Pixels outside the segments are skipped.

Groups. The segment's pixels ``p[0] .. p[n-1]`` form ``G = ceil(n/3)``
groups of three. Positions at ``n`` and above are padding and copy ``p[n-1]``;
they are coded like other pixels and not written to the line buffer.

Line above. ``A[x]`` is the reconstructed pixel of the same half at x on
line ``y - 1``. It exists when ``y`` is not a multiple of 64 (the first line
of a tile row has none). For padding positions ``A`` is ``A[x_s + n - 1]``,
and for ``x = x_s`` the above-left pixel is ``A[x_s]``.

Prediction, per component, for pixel ``i`` of group ``g`` at ``x = x_s + 3g + i``:

* ``a`` is the reconstructed last pixel (index 2) of group ``g-1``. For
  ``g = 0`` it is ``A[x_s]`` where the line above exists, else 512.
* Without a line above the prediction is ``a``.
* Otherwise, with ``b = A[x]`` and ``c = A[x-1]``, the prediction is the
  median-adaptive ``min(a, b)`` if ``c >= max(a, b)``, ``max(a, b)`` if
  ``c <= min(a, b)``, else ``a + b - c``.

Every pixel of a group is predicted from the line above and the previous
group only.

Quantizer ``q`` (0 to 11). The residual ``e = p - pred`` (11-bit signed) is
quantized to ``e_q = e`` for ``q = 0`` and otherwise
``e_q = sign(e) * ((|e| + 2^(q-1)) >> q)``. The reconstruction is
``clamp(pred + e_q * 2^q, 0, 1023)``. At ``q = 11`` every ``e_q`` is zero.

Color cache. 128 entries of a pixel and a valid bit, indexed by
``hash(p) = p[6:0] ^ p[13:7] ^ p[20:14] ^ p[27:21] ^ {5'b0, p[29:28]}``.
All entries are invalid at the start of each segment. Pixel ``i`` is a hit
when entry ``hash(p)`` is valid and equals ``p``; its reconstruction is ``p``
itself. The cache that group ``g`` sees holds the writes of groups 0 to
``g-1``. After group ``g``, if its pixel 2 was not a hit, its reconstruction
``v`` is written into entry ``hash(v)``.

Group code, most significant bit first:

1. three hit flags, pixel 0 first;
2. for each hit, its 7-bit index;
3. if any pixel missed: three 4-bit sizes ``sR``, ``sG``, ``sB``, then for
   each missed pixel its ``e_q`` of R, G and B in ``sR``, ``sG`` and ``sB``
   bits, two's complement.

The size of a component is the largest, over the missed pixels, of the
smallest two's-complement width of ``e_q``: 0 for 0, 1 for -1, 2 for 1 and
-2, and so on up to 11. A group takes 15 to 114 bits (24 when all three pixels hit).

Rate control. ``F`` is the fullness in 1/16 bits, 0 at the start of each
segment. After group ``g`` with ``B_g`` coded bits,
``F = max(0, F + 16 * B_g - 3 * b)``, with ``b`` the list's bit rate. Group
``g`` uses ``q_g = min(11, F_{g-2} >> 9)``, where ``F_{g-2}`` is the
fullness after group ``g - 2`` and ``F_{-1} = F_{-2} = 0``. The fullness
stays below about 700 bits, so a segment's code exceeds ``n * b / 16`` bits
by less than that, which the line cost above covers.

Line stream. For each segment the encoder sends one descriptor word and then
the segment's code, packed most significant bit first from bit 127 of its
first word, the last word padded with zeros. The descriptor holds the
packet header fields of the segment (below) with chunk, count and flags zero.

Every segment is decoded from its own code and the reconstructed line above
it, which lies in the same tile row.

Abandon. Each slice queue in the rate buffer keeps one entry in reserve.
When the encoder must write a word and only the reserve is free, it writes
that word into the reserve marked as the line's end and abandoned, drops the
rest of the line, and skips every segment of the following lines up to the
end of the tile row. When a tile row starts with no credit left at all (the
reserve still taken), its first segment's descriptor cannot be written and
the row is abandoned with no word sent. When the word that takes the reserve
is a descriptor, it is tagged as descriptor, line end and abandoned, and the
pacer sends no packet for that line. The scheduler is told the row and half (redo above),
and ``ABANDON_COUNT`` counts it. The next tile row starts afresh.

Rate buffer, pacer and packets
------------------------------

Each encoder writes into its own queue of 128 words of the 256x128 memory
(half 0 at addresses 0 to 127, half 1 at 128 to 255), with three tags per
word held beside the memory: descriptor, line end, abandoned.

The two queues share the memory's single port. Writes take it ahead of
reads, because the encoders cannot be held off, and queue 1 takes it ahead of
queue 0. A word of queue 0 that finds the port taken waits, in order, in a
staging buffer of four words, and the pacer's reads use the cycles without a
write. An encoder writes at most ``L/2 + 2`` words in any ``L`` consecutive
cycles. Four of them can come back to back: the last payload word of a
segment, its line end, the next segment's descriptor and the line end of a
segment of one group. The two encoders together therefore never leave more
than four words waiting. Every word written is read once and returns one
credit to its encoder.

A line here is one segment's line stream. The pacer sends packets, each one
header word followed by 1 to 16 payload words of one queue. It starts a packet from a queue only when the packet is
complete in that queue: either 16 payload words follow, or a line end lies
among the next 16. A descriptor word is not sent itself; it sets the line
that the following packets carry. When both queues have a packet ready, the
queues take turns, packet by packet.

Pacing: a credit counter, in 1/64 bit, gains the list's ``G`` every core
cycle, up to 16 words' worth (131,072), and each word sent, header or
payload, costs 8,192. A word is sent only with enough credit. The pacer uses
the ``G`` of the list being coded, so a grant written in mid-frame takes
effect with the next list.

The output FIFO sets the largest rate. Its four entries come free only as
its pointers make the round trip through the two synchronizers, about 5.5
core cycles and 2.4 ``clk_tl`` cycles, so the block sends at most one word
every 2.58 ns at 850 MHz (2.19 core cycles) and every 2.41 ns at 950 MHz
(2.29 core cycles), with ``clk_tl`` at 625 MHz. That is about 50 and
53 Gbit/s, or a ``G`` of about 3,740 at 850 MHz and 3,580 at 950 MHz. A
larger grant paces at this rate, so a backlog after a stall drains more
slowly than granted. The sustained stream needs about half of it.

Packet header word:

========= ====================================================
bits      field
========= ====================================================
127:124   kind, 4'b0001
123:116   list number
115       half
114:112   rectangle index in the list
111:100   line y (active line)
99:89     x of the segment's first pixel within the half
88:78     segment width ``n`` in pixels
77:70     bit rate ``b``, 1/16 bit per pixel
69:64     chunk index within the line, from 0
63:59     payload words in this packet, 1 to 16
58        last packet of the line
57        line abandoned: the payload is cut short and the rest of
          the tile row in this half is not sent
56:0      zero
========= ====================================================

``tl_start`` marks the header word and ``tl_end`` the last payload word. A
receiver that sees a packet whose length differs from 1 plus its payload
count discards it; that happens only after a core reset closes an open packet
(interface specification, resets).

Clocking and idle
-----------------

The core clock passes a root gate and then one gate for each region:
``input`` (the FIFO read side and the signature unit), ``encoder_0``,
``encoder_1``, ``scheduler`` and ``rate``. A small always-on set runs on an
ungated branch: the FIFO write-pointer synchronizer and the reset handshake
of both FIFOs, the configuration request synchronizer, the frame period
counter, the wake counter, the gate enables and the core reset synchronizer.
The line period is measured in the input region, which runs through a
frame.

Every gate enable is a register, reset to open, and holds for one cycle
after its terms fall, so that a last pulse into the region is sampled:

* root: FIFO not empty, any region busy, a configuration transfer in
  progress, or the 16 cycles below;
* input: FIFO not empty or a word still in the read register or a copy, or
  a frame in progress (from ``sof`` to the report of its last row), or the
  signature unit busy;
* encoder h: the input region running, the rate region busy (queue credits
  come back from it), or the encoder's own busy (pipeline, input buffer and
  queue writes);
* scheduler: the input region running, either encoder busy, or its own busy
  (row reports, redo and selection, configuration and status transfers);
* rate: either encoder busy, a queue not empty, or the output FIFO not
  empty;
* every region: the 16 cycles after either FIFO's reset level, as the core
  sees it, changed, so that each region acts on the change. A FIFO reset
  that stays in progress while ``clk_pix`` is stopped then lets the gates
  close.

With ``clk_pix`` stopped and no update in flight every region is idle and
the root gate closes. A word written into the empty FIFO is seen by the
always-on synchronizer two cycles later, the root enable rises in the next
cycle, and the word is read on the first edge of the gated clock: four core
cycles, against six allowed.

``WAKE_CYCLES`` reports the largest wake latency seen since the last core
reset: core cycles from the first edge that samples a changed write pointer
to the edge that reads the first word, plus one for the part cycle in which
the pixel was written. The counter starts at the synchronizer's output and
adds its two stages, so it assumes the two-flop synchronizer that the design
has. The wake measurement of our own observes the FIFO itself.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its domain. Every control flop
resets synchronously except the synchronizers and the FIFOs' reset catchers
(below). Datapath storage whose contents are only used under a control bit
that resets (FIFO words, read registers and their copies, open-tile CRCs,
pipeline data) has no reset. A synchronized core reset opens every core clock gate, so gated
regions see clock edges while in reset.

Minimum lengths, long enough for each domain's synchronizer, enable
register, gate latch and longest reset pipeline:

============= =================== =================
reset         minimum             what it must clear
============= =================== =================
rst_core_n    16 clk_core cycles  synchronizer 2, enable register 1, gate 1, pipelines up to 8
rst_pix_n     8 clk_pix cycles    synchronizer 2, pipelines up to 4
rst_tl_n      8 clk_tl cycles     synchronizer 2, output register 1
rst_cfg_n     8 clk_cfg cycles    synchronizer 2, register file 1
============= =================== =================

FIFO reset. Either side's reset empties both sides of a FIFO. Each side
holds a reset catcher, a flop set asynchronously by either reset input and
cleared synchronously by its own clock. The catcher is read only through a
two-flop synchronizer, so running logic never sees an asynchronous change.
While its synchronized catcher is set, a side treats the FIFO as empty (read
side) or full (write side) and clears its own pointer and flags. The two
sides then leave the reset by a handshake through their synchronizers, so
that neither writes or reads before the other has cleared its pointer,
whichever clock is faster:

1. The write side, once it sees the read side's catcher set, holds its
   pointer at zero and raises a level that tells the read side so. The input
   FIFO's write side also holds its pointer while only the read side's
   catcher shows set.
2. The read side clears its catcher once both reset inputs are released, it
   sees that level and a zero write pointer, and its own pointer is zero.
3. The write side clears its catcher once it sees the read side's catcher
   clear, drops its level and starts to write.

A side whose clock is stopped keeps its catcher set and clears when its
clock runs, and the other side stays in reset and treats the FIFO as empty
meanwhile. In its first two edges after the clock runs again, a write side
still sees its synchronizers' values from before the stop and may write,
but the read side, still in reset, never reads those words, and the write
side clears its pointer at the third edge. A frame cut by a FIFO reset is
dropped up to the next frame start. After a reset that the input FIFO
catches while ``clk_pix`` is stopped, the pixel side may still drop the
pixels of the first 12 ``clk_pix`` cycles after the clock runs again, and a
frame that starts in them is dropped whole. A pixel reset also waits for its
configuration transfer (below).

Reset of one domain alone:

* ``rst_core_n``: both FIFOs empty, all core state returns to reset, every
  tile is dirty in the next frame, the lists and the remainder are empty.
  The core takes a configuration transfer and ignores the pixel stream until
  it has arrived and a frame starts. The ``clk_tl`` side keeps the word it
  offers until it is accepted; if a packet was open it then closes it with a
  word of zeros and ``tl_end``, or, where one word would give the packet
  exactly its stated length, with two words of zeros of which the second
  carries ``tl_end``, and only then starts a new packet.
  A packet closed so is always shorter or longer than its header says. A
  header that the ``clk_tl`` side read from the output FIFO before it saw
  the reset, with no packet open yet, is offered and then closed in the same
  way.
* ``rst_pix_n``: the input FIFO empties, the pixel side takes a
  configuration transfer and drops pixels until it has arrived and a frame
  starts. The core abandons the frame in progress (no further coding, no row
  reports, no selection at its end), stops end-of-frame work still running,
  empties the building list and the remainder, and every tile is dirty in
  the next frame. The words of a line that an encoder was coding stay in
  its queue. They go out as the last packet of the old list, with bits 58
  and 57 set, when that encoder next codes, ahead of its next line. That can
  be a frame or more later, and the rate region stays busy until then.
* ``rst_tl_n``: the output FIFO clears, and ``tl_valid`` falls as soon as
  the reset is asserted. The
  core empties both queues, abandons the frame in progress and empties the
  building list and the remainder as for a pixel reset, and every tile is
  dirty in the next frame.
* ``rst_cfg_n``: registers return to their reset values, and the core and
  pixel sides receive them by a configuration transfer.

A pixel or transport reset asserted 12 to 14 core cycles after a frame's
last kept word may find that frame still in progress (abandoned, not
counted) or ended (counted). The last row is reported 15 to 16 core cycles
after the last kept word, and the core sees a reset 2 to 3 cycles after it
is asserted (verification plan, Redo timing). A reset asserted earlier finds
the frame in progress, and one asserted later finds it counted and stops
the end-of-frame work still running, so the frame's list is dropped unless
its selection had finished. A pixel reset after the count may also stop the
encoders in the frame's last line. Either way the next frame is a full
update.

Configuration and status transfers
----------------------------------

Configuration goes from ``clk_cfg`` to the core and to the pixel side over
two four-phase handshakes (request and acknowledge levels, each through a
two-flop synchronizer), with the data held stable while the request is high.
The register port starts a transfer when a configuration register was written
or reset since the last transfer, or when the destination reports that it
holds no configuration. The destination copies the data into a shadow
register and acknowledges at once, and applies the shadow at its next frame
start: the pixel side at ``pix_frame_start``, the core at ``sof``. A reset on
either end lets a transfer in progress finish or fall cleanly, and the
register port then starts a new one, so no transfer is lost.

The word is loaded only when a transfer starts, and a reset never changes it.
A reset of the register side keeps a raised request until the far side
acknowledges, because the far side may be taking the word through its
synchronizer, and the reset values follow in the next transfer. Each far side
holds its acknowledge high through its own reset and lowers it once it sees
the request low. It therefore takes only a word offered after its reset, and
a request raised to a far side in reset falls without a copy. The request
falls only on an acknowledge, and a new word is loaded only once the
acknowledge has fallen, so the word stays stable while a far side may take
it, at every clock frequency and in every order of the resets, and each far
side takes each word once. At power-up every side must be reset with its
clock running, which clears the request before the first offer. After a far
side's reset the register port offers the word once it sees the acknowledge
fall, and the far side takes it within three of its own clock cycles.

Status goes from the core to ``clk_cfg`` the same way, as a snapshot of the
status registers and of the event flags collected since the last snapshot.
The core sends a snapshot whenever a field changes or an event is pending,
and after every configuration transfer that it takes, so that the status
registers are refreshed after a register-side reset (which also starts a
configuration transfer). Until then they read their reset values.

A core reset drops the status request and leaves the snapshot in place. The
core loads the next snapshot at least 16 core cycles (16.8 ns at 950 MHz)
after the request fell, and the register side, whose clock does not stop,
sees the request fall within two ``clk_cfg`` cycles (10 ns), so it never
takes a snapshot that is changing.

The register side sets ``IRQ_STATUS.pending`` when a snapshot carries the
event that ``list_pending`` rose, or when its own copy of ``list_pending``
goes from 0 to 1, as it can after a register-side reset.

Frame interrupt (release 2.2). The register side sets ``IRQ_STATUS.frame``
(bit 2) when bit 0 of a snapshot's ``FRAME_COUNT`` differs from bit 0 of its
copy, in the cycle that the snapshot is captured. The core's count advances by
one for each frame whose last row is reported, so while it advances at most
once between two snapshots the condition is one counted frame. A reset that
changes the count (below) is judged by bit 0 alone. ``IRQ_ENABLE[2]`` enables it, and
``cfg_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero over the three
bits. Release 2.1 has neither bit.

The rule that bit 0 tells rests on the count advancing at most once between
two snapshots:

* The last kept words of two frames are at least one line of 32 cycles
  (67 ns at 475 MHz) and the 50 ns blanking apart (Pixel format and
  geometry), 117 ns, and a frame is counted once, when its last row is
  reported.
* The longest time from a change of the count to the capture of the snapshot
  that carries it is one handshake already in flight and the capture of the
  next. A handshake returns to idle within 7 ``clk_cfg`` and 8 ``clk_core``
  cycles (each level through a two-flop synchronizer, plus the edge that
  samples it), and a capture comes at most 3 ``clk_cfg`` cycles and one
  ``clk_core`` cycle after the snapshot is sent: 10 ``clk_cfg`` and 9
  ``clk_core`` cycles, 60.6 ns at the specified clocks (59.5 ns with
  ``clk_core`` at 950 MHz), and 6 more core cycles
  where the status logic's clock gate must first open.
* 117 ns against 68 ns: the count cannot advance twice between two
  snapshots, by a factor of 1.7. The release 2.2 testbench asserts the premise
  in every run at the pixel port: the last kept words of two consecutive
  frames, counted in running ``clk_pix`` cycles, are never closer than 68 ns,
  and each run prints the closest pair it drove. Where it reads
  ``FRAME_COUNT`` on both sides of a frame's end, the count must have
  advanced by exactly one with ``IRQ_STATUS.frame`` set once between the two
  reads.

Outcomes that follow from the rule and the resets:

* A core reset alone takes the core's count to 0. Where the copy is odd, the
  snapshot after the reset sets ``IRQ_STATUS.frame`` once; where it is even, it
  sets nothing. The copy is the count that the register side last captured: a
  count that changes less than one handshake (68 ns) before the reset may not
  reach the register side, and its frame is then not signalled.
* A register-side reset alone clears ``IRQ_STATUS``, ``IRQ_ENABLE`` and the
  copy of ``FRAME_COUNT``. The snapshot that follows the configuration transfer
  carries the core's count: an odd count sets ``IRQ_STATUS.frame`` once, an even
  one nothing.
* A clear of bit 2 in the cycle that its cause arrives leaves the bit set, as
  for bits 0 and 1.
* ``IRQ_ENABLE[2]`` written in the cycle that the cause rises takes effect in
  that cycle: ``IRQ_STATUS.frame`` and ``cfg_irq`` rise at the same edge when
  the write sets the enable, and ``cfg_irq`` stays low, other bits aside, when
  it clears it.
* ``ID`` reads ``0x5052_0002`` from release 2.2 (release 2.1: ``0x5052_0001``),
  so that software can tell the two apart.

Release 2.2 is made in metal only, from the spare cells of release 2.1's
layout. The two new flops (``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]``) are spare
flops, which stay off the scan chains: scan neither loads nor observes them, a
shift leaves them in an unknown state, and they hold a defined value only after
a register-side reset. The logic that they feed (``cfg_irq`` and bit 2 of
``cfg_rdata``) reads that unknown state in shift and capture; it is tested for
stuck-at faults only where it can be reached with the two flops reset.

Throughput
----------

The FIFO carries two pixels of each half a core cycle. Each encoder codes a
group of three every two core cycles, 1.5 pixels a cycle, or 1.275 Gpixel/s
at 850 MHz and 1.425 Gpixel/s at 950 MHz, the two speed grades of
``clk_core``. At 475 MHz with ``pix_valid`` high in every cycle a half
delivers 950 Mpixel/s, 1.12 pixels a core cycle at 850 MHz and 1.0 at
950 MHz, so the two encoders absorb
the full 1.9 Gpixel/s. Each encoder's input buffer holds 16 pairs, enough for
the burst that collects during a wake.
