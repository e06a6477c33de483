Implementation plan
===================

We harden ``replay_compressor`` as one flat level in ASAP7 at 850 MHz. This
note fixes the units, the signals between them, the memories, the clocks and
the floorplan. The behaviour is in the specification and the ports in the
interface specification.

Units
-----

============== ================== ============= =====================================================
instance       module             clock         job
============== ================== ============= =====================================================
u_clocking     core_clocking      clk_core      root gate, five region gates, always-on branch, wake
                                                counter, core reset synchronizer, configuration
                                                request synchronizer
u_registers    register_port      clk_cfg       register file, request and acknowledge, interrupt,
                                                configuration and status handshakes
u_input        pixel_input        clk_pix,      position counters, window drop, input FIFO with its
                                  aon, input    reset handshake, read register and one copy for each
                                                consumer, line and frame period measurement
u_signature    tile_signature     input         two CRC-32 engines, open-tile CRCs, 256x256 memory,
                                                compare and write-back, row reports
u_scheduler    update_scheduler   scheduler     core copy of the configuration, building list,
                                                redo, selection, active list, status snapshot
u_encoder_0/1  slice_encoder      encoder_0/1   group former, predictor, quantizer, color cache,
                                                rate control, packer, line buffers
u_rate         rate_buffer        rate, aon,    two slice queues in one 256x128, pacer, packet
                                  clk_tl        builder, output FIFO, transport output register
============== ================== ============= =====================================================

Wrappers, each one module: ``clock_gate`` (ICGx1), ``sync_flop`` (two-flop
synchronizer), ``reset_sync``, ``reset_catcher`` (FIFO reset catcher),
``sram_256x256``, ``sram_256x128`` and ``regfile_64x64``. Kit cells and
macros appear only inside them.

Signals between units
---------------------

Every signal between units leaves a register, except the gated clocks and
the combinational FIFO-empty compare into the root enable. Levels that cross
clock domains are synchronized by the receiver.

============================== ======== ============ ==============================================
signal                         width    from         meaning
============================== ======== ============ ==============================================
core_reset                     1        u_clocking   synchronized core reset, active high
core_config_request            1        u_registers  level, configuration held while high (clk_cfg)
core_config_data               41       u_registers  [10:0] W, [23:11] H, [39:24] GRANT,
                                                     [40] full_update request
core_config_request_synced     1        u_clocking   the request through an always-on synchronizer
core_config_ack                1        u_scheduler  level, raised once the data is taken, dropped
                                                     after the request falls (core)
core_needs_config              1        u_scheduler  level, high from a core reset until the first
                                                     transfer completes (core)
pix_config_request, _data      1, 48    u_registers  [10:0] WINDOW_X, [21:11] W, [34:22] WINDOW_Y,
                                                     [47:35] H
pix_config_ack                 1        u_input      as the core's (clk_pix)
pix_needs_config               1        u_input      as the core's (clk_pix)
status_request, status_data    1, 106   u_scheduler  snapshot, held while the request is high:
                                                     [0] list_pending, [1] core_configured,
                                                     [2] pending rose, [3] abandon event,
                                                     [19:4] LINE_PERIOD, [45:20] FRAME_PERIOD,
                                                     [61:46] ABANDON_COUNT, [65:62] rectangles,
                                                     [73:66] bit rate, [81:74] list number,
                                                     [89:82] WAKE_CYCLES, [105:90] FRAME_COUNT
status_ack                     1        u_registers  level (clk_cfg)
word_valid_*, word_*           1, var   u_input      FIFO word copies: signature gets all 122 bits,
                                                     encoder h gets {sof, sol, its 60 pixel bits}
fifo_not_empty                 1        u_input      always-on compare of the synchronized write
                                                     pointer with the read pointer
wake_seen                      1        u_input      pulse: the synchronized write pointer moved
                                                     while the FIFO was empty
first_read                     1        u_input      pulse: a word was read
pix_reset_seen                 1        u_input      level: the input FIFO's core-side catcher is set
tl_reset_seen                  1        u_rate       level: the output FIFO's core-side catcher is set
line_period                    16       u_input      ``P_line`` of the frame in progress, core cycles
frame_period, _valid           26, 1    u_input      ``P_frame`` and whether it is known
frame_start_read               1        u_input      pulse: a word with ``sof`` was read
window_width, window_height    11, 13   u_scheduler  core copy of W and H
row_valid, row_index, row_mask 1, 6, 30 u_signature  a tile row's report (pulse)
frame_done                     1        u_signature  pulse after the last row's report
full_update                    1        u_scheduler  level: the signature unit is to report every
                                                     tile of the next frame dirty
frame_abort                    1        u_scheduler  level: drop the frame in progress until the
                                                     next ``sof``
list_rects                     184      u_scheduler  active list, rectangle k in bits 23k+22 .. 23k:
                                                     [22] valid, [21:17] c0, [16:12] c1, [11:6] r0,
                                                     [5:0] r1
list_rate, list_number         8, 8     u_scheduler  active list's bit rate and number
list_grant                     16       u_scheduler  the grant the active list was fitted to
queue_valid_h, _data_h, _tag_h 1,128,3  u_encoder_h  a word for queue h, tags [0] descriptor,
                                                     [1] line end, [2] abandoned
queue_credit_h                 1        u_rate       pulse: one entry of queue h was freed
queue_flush                    1        u_rate       pulse: both queues emptied (transport reset);
                                                     encoders reload their credits
abandon_valid_h, abandon_row_h 1, 6     u_encoder_h  pulse: tile row abandoned
\*_busy                        1        each unit    registered: the region has work
wake_cycles                    8        u_clocking   largest wake latency seen
============================== ======== ============ ==============================================

The active list changes in the cycle after ``frame_start_read``. Encoders
read it at the first line of each tile row, at least two cycles after the
``sof`` word reaches them.

Queue credits. Each encoder starts with 127 credits for normal words, keeps
one more for the abandon word, spends one for each word it sends and gets
one back with each ``queue_credit`` pulse. ``queue_flush`` resets the count.

Memories
--------

======================== ================= ===== ==========================================
use                      macro             count organization
======================== ================= ===== ==========================================
tile CRCs                fakeram7_256x256  1     256 words of 8 CRCs
line buffers             fakeram_256x128   4     2 an encoder, even and odd words, 4 pixels
                                                 a word in bits 119:0
color caches             fakeregfile_64x64 4     2 identical copies an encoder, entry e in
                                                 word e[6:1], bits 32*e[0]+29 .. 32*e[0],
                                                 written with a mask; the 128 valid bits
                                                 are flops, cleared in one cycle
rate buffer              fakeram_256x128   1     128 words a queue
======================== ================= ===== ==========================================

Each macro's read data is registered beside it, and its address, data and
enables leave a register one cycle before the access. The register file
model in ``models/`` has the macro's real ports (the kit's model does not).
The fakeram models write a whole word; the kit's model ORs it into the old
one, which ours does not.
