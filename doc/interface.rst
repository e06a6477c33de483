Interface specification
=======================

This is what the panel-replay compressor shows at its ports and registers.
A testbench can be written from it and from the coded format and scheduling
rules of the specification.

Ports
-----

============================== ===== ===== ========= ==========================================
port                           dir   width clock     meaning
============================== ===== ===== ========= ==========================================
``clk_pix``                    in    1               pixel clock, up to 475 MHz, may stop
``rst_pix_n``                  in    1     async     pixel side reset, active low
``pix_valid``                  in    1     clk_pix   four pixels this cycle
``pix_frame_start``            in    1     clk_pix   first valid cycle of a frame
``pix_line_start``             in    1     clk_pix   first valid cycle of a line
``pix_data``                   in    120   clk_pix   two pixels of each half
``clk_tl``                     in    1               transport clock, 625 MHz
``rst_tl_n``                   in    1     async     transport side reset, active low
``tl_valid``                   out   1     clk_tl    word offered
``tl_ready``                   in    1     clk_tl    word taken when high with ``tl_valid``
``tl_start``                   out   1     clk_tl    header word of a packet
``tl_end``                     out   1     clk_tl    last word of a packet
``tl_data``                    out   128   clk_tl    packet word
``clk_cfg``                    in    1               register clock, 200 MHz
``rst_cfg_n``                  in    1     async     register side reset, active low
``cfg_req``                    in    1     clk_cfg   request, held until acknowledged
``cfg_write``                  in    1     clk_cfg   write when high, read when low
``cfg_addr``                   in    10    clk_cfg   byte address of a 32-bit register
``cfg_wdata``                  in    32    clk_cfg   write data
``cfg_ack``                    out   1     clk_cfg   one-cycle acknowledge
``cfg_rdata``                  out   32    clk_cfg   read data, valid with ``cfg_ack``
``cfg_irq``                    out   1     clk_cfg   interrupt, level
``clk_core``                   in    1               core clock, 850 MHz
``rst_core_n``                 in    1     async     core reset, active low
``scan_en``                    in    1     test      shift enable, opens every clock gate
``scan_in``                    in    16    test      chain inputs
``scan_out``                   out   16    test      chain outputs
============================== ===== ===== ========= ==========================================

``pix_``, ``tl_`` and ``cfg_`` inputs are sampled on the rising edge of their
clock. In functional mode ``scan_en`` is low and ``scan_in`` is ignored.

Pixel port
----------

The pixel port has no ready. Every kept cycle is written into the input
FIFO, which the core reads as fast as it is written. Pixels are dropped
(never stored) while the pixel side or the core is in reset, while the pixel
side waits for its configuration, and from a pixel side reset until the next
``pix_frame_start``. The pixel stream must keep the timing rules of the
specification: at least 50 ns between the active regions of two frames, and
a frame that starts before the previous frame's end-of-frame work has
finished is late (10 us of blanking sufficed in every case searched).

Transport port
--------------

A word moves when ``tl_valid`` and ``tl_ready`` are both high at a rising
edge of ``clk_tl``. While ``tl_valid`` is high and the word has not moved,
``tl_data``, ``tl_start`` and ``tl_end`` hold. ``tl_ready`` may stay low for
any time; the block then abandons lines as the specification says and never
loses a signature. Packets follow each other with no gap required and never
interleave.

Register port
-------------

A request is presented by raising ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``, held until ``cfg_ack``. ``cfg_ack`` is high
for exactly one cycle, two cycles after the first cycle in which ``cfg_req``
is high, and a read's ``cfg_rdata`` is valid in that cycle (zero otherwise).
The requester drops ``cfg_req`` in the cycle after ``cfg_ack`` for at least
one cycle before the next request. Addresses outside the map read zero and
ignore writes; address bits 1:0 are ignored.

``cfg_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, over bits 1:0
in release 2.1 and over bits 2:0 from release 2.2. It is a register output: it
follows a change of either register one cycle after the cause, clear or write
that makes it, in the same cycle as the register bit itself.

Registers
---------

Configuration registers (marked C) are sent to the core and the pixel side
by the configuration transfer and take effect at each side's next frame
start. While its clock runs, each side holds a written value within 6
``clk_cfg`` cycles and 9 cycles of its own clock after the write's
``cfg_ack``, a transfer already in progress included (17 cycles for the
core, whose clock gates may first have to open): 91 ns with ``clk_pix`` at
148.5 MHz, and 50 ns for the core at 850 MHz. A frame start within that
time may take the old or the new value. Status registers (S) are copied from the core by the status transfer,
so they lag the core by a few ``clk_cfg`` cycles.

======= ================= ==== ======= ===========================================================
address name              kind reset   fields
======= ================= ==== ======= ===========================================================
0x000   ``ID``            RO   see     ``0x5052_0002`` from release 2.2; ``0x5052_0001`` in
                                       release 2.1 and before
0x004   ``CONTROL``       C    0       [0] ``full_update``: write 1 to mark every tile dirty in
                                       the next frame; reads 0
0x008   ``STATUS``        S    0       [0] ``list_pending``, [1] ``core_configured``,
                                       [2] ``pix_configured``
0x00C   ``IRQ_STATUS``    W1C  0       [0] ``pending``: ``list_pending`` rose,
                                       [1] ``abandon``: an encoder abandoned a tile row,
                                       [2] ``frame``: bit 0 of a status snapshot's
                                       ``FRAME_COUNT`` differs from this side's copy, one
                                       counted frame (release 2.2; reads 0 in 2.1)
0x010   ``IRQ_ENABLE``    RW   0       [2:0] as ``IRQ_STATUS`` (bit 2 from release 2.2;
                                       in 2.1 it ignores writes and reads 0)
0x014   ``WINDOW_X``      C    0       [10:0] first active pixel of each half, even
0x018   ``WINDOW_WIDTH``  C    1920    [10:0] active pixels of each half ``W``, even, 64 to 1920
0x01C   ``WINDOW_Y``      C    0       [12:0] first active line
0x020   ``WINDOW_HEIGHT`` C    1080    [12:0] active lines ``H``, 1 to 4096
0x024   ``GRANT``         C    0       [15:0] granted rate in 1/64 bit a core cycle
0x028   ``LINE_PERIOD``   S    0       [15:0] ``P_line`` of the last selection, core cycles
0x02C   ``FRAME_PERIOD``  S    0       [25:0] ``P_frame`` of the last selection, 0 if unknown
0x030   ``ABANDON_COUNT`` S    0       [15:0] tile rows abandoned, saturating
0x034   ``LIST_INFO``     S    0       [3:0] rectangles in the last list, [15:8] its bit rate,
                                       0 if it is empty, [23:16] its list number, or that
                                       of the last list that was not empty
0x038   ``WAKE_CYCLES``   S    0       [7:0] largest wake latency seen since the last core reset
0x03C   ``FRAME_COUNT``   S    0       [15:0] frames whose last row was reported
======= ================= ==== ======= ===========================================================

``ABANDON_COUNT`` counts every tile row that an encoder abandoned, and each
sets ``IRQ_STATUS.abandon``, also in a frame that a later pixel or transport
reset abandons. Only a core reset clears the count.
``STATUS.pix_configured`` is read from the pixel side through a
synchronizer, not by the status transfer. It is 1 while the pixel side holds
a configuration, also after a register-side reset.

A configuration register written twice before a transfer sends only the
last value. A configuration write that arrives while a transfer is in
progress is sent by the next transfer; the order between the two writes is
kept. A write of ``CONTROL.full_update`` while the previous one has not been
sent yet counts once.

Requests that meet
------------------

========================================================= ===================================================
case                                                      outcome
========================================================= ===================================================
``GRANT`` written in mid-frame                            the list being coded keeps the grant it was fitted
                                                          to; the core takes the new grant at its next frame
                                                          start, and the next selection that starts after
                                                          that frame's end uses it (one frame later where
                                                          that frame is late and a list waits)
``WINDOW_*`` written in mid-frame                         takes effect at the next frame start of each side;
                                                          a change of ``W`` or ``H`` empties the lists and
                                                          makes that frame a full update
``IRQ_STATUS`` cleared in the cycle its cause is set      the cause stays set; this holds for ``frame``
                                                          (release 2.2) as for ``pending`` and ``abandon``
``IRQ_ENABLE[2]`` written to 1 in the cycle that a        ``IRQ_STATUS.frame`` and ``cfg_irq`` both rise one
snapshot sets ``IRQ_STATUS.frame`` (release 2.2)          cycle later; written to 0 in that cycle, the bit
                                                          is set and ``cfg_irq`` stays low unless another
                                                          enabled bit is set
a core reset alone, with ``FRAME_COUNT`` odd              the snapshot after the reset carries a count of 0,
(release 2.2)                                             whose bit 0 differs from the copy's, so it sets
                                                          ``IRQ_STATUS.frame`` once; with the copy even it
                                                          sets nothing, and a count that changed less than
                                                          68 ns before the reset may not be signalled
a register-side reset alone, with the core's count odd    ``IRQ_STATUS``, ``IRQ_ENABLE`` and the copy of
(release 2.2)                                             ``FRAME_COUNT`` return to 0; the snapshot that
                                                          follows the configuration transfer carries the odd
                                                          count and sets ``IRQ_STATUS.frame`` once; with an
                                                          even count it sets nothing
``tl_ready`` low during an update                         queues fill, encoders abandon tile rows, the rows
                                                          are sent again by a later list
a frame start before the end-of-frame work has finished   that frame codes nothing; the redo and the
                                                          selection go on with the ended frame's list and
                                                          abandoned rows, and the selected list is coded one
                                                          frame later; a new ``W`` or ``H`` taken at that
                                                          start stops the work instead
``B_line`` below one tile column (2,240 bits)             the selection admits nothing and keeps every
                                                          rectangle, one frame older; ``list_pending`` is
                                                          set and ``LIST_INFO`` reads count 0, bit rate 0
``clk_pix`` stopped while ``list_pending`` is set         the pending list is kept; it is coded in the next
                                                          frame that arrives, unless no budget fits it
a core reset while a packet is open on ``tl_``            the offered word is kept until taken, then one or
                                                          two words of zeros with ``tl_end`` close the packet
                                                          with a length that differs from its header's
a pixel or transport reset during an update               the update is abandoned; the next frame is a full
                                                          update
any reset during a configuration transfer                 the transfer restarts from the register file once
                                                          both ends are out of reset; after a register-side
                                                          reset the word that was offered stays offered
                                                          until it is acknowledged, and the reset values
                                                          follow
========================================================= ===================================================

Resets
------

The minimum length of each reset and what a reset of one domain alone does
are given in the specification. No port accepts a transfer while the logic
behind it is in reset: during ``rst_cfg_n`` no request is acknowledged,
during ``rst_tl_n`` ``tl_valid`` is low, and pixels are dropped as said
above. The first request after ``rst_cfg_n`` is released may start in the
first cycle after the release and is acknowledged once the reset synchronizer
has released (at most 3 cycles later than usual).
