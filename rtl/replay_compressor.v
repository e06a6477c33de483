// Panel-replay compressor of one DisplayPort tunnel.
module replay_compressor #(
    parameter ENCODER_COUNT = 2     // no other value is built
) (
    // PIXEL PORT (WEST)
    input  wire         clk_pix,
    input  wire         rst_pix_n,
    input  wire         pix_valid,
    input  wire         pix_frame_start,
    input  wire         pix_line_start,
    input  wire [119:0] pix_data,

    // TRANSPORT PORT (EAST)
    input  wire         clk_tl,
    input  wire         rst_tl_n,
    output wire         tl_valid,
    input  wire         tl_ready,
    output wire         tl_start,
    output wire         tl_end,
    output wire [127:0] tl_data,

    // REGISTER PORT (NORTH)
    input  wire         clk_cfg,
    input  wire         rst_cfg_n,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_irq,

    // SCAN (NORTH)
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // CORE CLOCK (SOUTH)
    input  wire         clk_core,
    input  wire         rst_core_n
);

    // The chains are stitched after placement; until then the outputs are low.
    assign scan_out = 16'b0;

    // CORE CLOCKS AND RESET
    wire clk_aon;
    wire clk_input;
    wire clk_encoder_0;
    wire clk_encoder_1;
    wire clk_scheduler;
    wire clk_rate;
    wire core_reset;

    // CONFIGURATION AND STATUS HANDSHAKES
    wire         core_config_request;
    wire [40:0]  core_config_data;
    wire         core_config_request_synced;
    wire         core_config_ack;
    wire         core_needs_config;
    wire         pix_config_request;
    wire [47:0]  pix_config_data;
    wire         pix_config_ack;
    wire         pix_needs_config;
    wire         status_request;
    wire [105:0] status_data;
    wire         status_ack;

    // PIXEL PATH
    wire         word_valid_signature;
    wire [121:0] word_signature;
    wire         word_valid_encoder_0;
    wire [61:0]  word_encoder_0;
    wire         word_valid_encoder_1;
    wire [61:0]  word_encoder_1;
    wire         fifo_not_empty;
    wire         wake_seen;
    wire         first_read;
    wire         pix_reset_seen;
    wire [15:0]  line_period;
    wire [25:0]  frame_period;
    wire         frame_period_valid;
    wire         frame_start_read;

    // SIGNATURES TO SCHEDULER
    wire         row_valid;
    wire [5:0]   row_index;
    wire [29:0]  row_mask;
    wire         frame_done;
    wire         full_update;
    wire         frame_abort;
    wire [10:0]  window_width;
    wire [12:0]  window_height;

    // ACTIVE LIST
    wire [183:0] list_rects;
    wire [7:0]   list_rate;
    wire [7:0]   list_number;
    wire [15:0]  list_grant;

    // QUEUES
    wire         queue_valid_0;
    wire [127:0] queue_data_0;
    wire [2:0]   queue_tag_0;
    wire         queue_credit_0;
    wire         queue_valid_1;
    wire [127:0] queue_data_1;
    wire [2:0]   queue_tag_1;
    wire         queue_credit_1;
    wire         queue_flush;
    wire         tl_reset_seen;

    // ABANDONED ROWS
    wire         abandon_valid_0;
    wire [5:0]   abandon_row_0;
    wire         abandon_valid_1;
    wire [5:0]   abandon_row_1;

    // REGION ACTIVITY
    wire         input_busy;
    wire         encoder_busy_0;
    wire         encoder_busy_1;
    wire         scheduler_busy;
    wire         rate_busy;
    wire [7:0]   wake_cycles;

    core_clocking u_clocking (
        .clk_core                   (clk_core),
        .rst_core_n                 (rst_core_n),
        .scan_en                    (scan_en),
        .clk_aon                    (clk_aon),
        .clk_input                  (clk_input),
        .clk_encoder_0              (clk_encoder_0),
        .clk_encoder_1              (clk_encoder_1),
        .clk_scheduler              (clk_scheduler),
        .clk_rate                   (clk_rate),
        .core_reset                 (core_reset),
        .core_config_request        (core_config_request),
        .core_config_ack            (core_config_ack),
        .core_config_request_synced (core_config_request_synced),
        .fifo_not_empty             (fifo_not_empty),
        .wake_seen                  (wake_seen),
        .first_read                 (first_read),
        .pix_reset_seen             (pix_reset_seen),
        .tl_reset_seen              (tl_reset_seen),
        .input_busy                 (input_busy),
        .encoder_busy_0             (encoder_busy_0),
        .encoder_busy_1             (encoder_busy_1),
        .scheduler_busy             (scheduler_busy),
        .rate_busy                  (rate_busy),
        .wake_cycles                (wake_cycles)
    );

    register_port u_registers (
        .clk_cfg            (clk_cfg),
        .rst_cfg_n          (rst_cfg_n),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .cfg_irq            (cfg_irq),
        .core_config_request (core_config_request),
        .core_config_data   (core_config_data),
        .core_config_ack    (core_config_ack),
        .core_needs_config  (core_needs_config),
        .pix_config_request (pix_config_request),
        .pix_config_data    (pix_config_data),
        .pix_config_ack     (pix_config_ack),
        .pix_needs_config   (pix_needs_config),
        .status_request     (status_request),
        .status_data        (status_data),
        .status_ack         (status_ack)
    );

    pixel_input u_input (
        .clk_pix              (clk_pix),
        .rst_pix_n            (rst_pix_n),
        .pix_valid            (pix_valid),
        .pix_frame_start      (pix_frame_start),
        .pix_line_start       (pix_line_start),
        .pix_data             (pix_data),
        .pix_config_request   (pix_config_request),
        .pix_config_data      (pix_config_data),
        .pix_config_ack       (pix_config_ack),
        .pix_needs_config     (pix_needs_config),
        .clk_aon              (clk_aon),
        .clk_input            (clk_input),
        .rst_core_n           (rst_core_n),
        .core_reset           (core_reset),
        .word_valid_signature (word_valid_signature),
        .word_signature       (word_signature),
        .word_valid_encoder_0 (word_valid_encoder_0),
        .word_encoder_0       (word_encoder_0),
        .word_valid_encoder_1 (word_valid_encoder_1),
        .word_encoder_1       (word_encoder_1),
        .fifo_not_empty       (fifo_not_empty),
        .wake_seen            (wake_seen),
        .first_read           (first_read),
        .pix_reset_seen       (pix_reset_seen),
        .line_period          (line_period),
        .frame_period         (frame_period),
        .frame_period_valid   (frame_period_valid),
        .frame_start_read     (frame_start_read)
    );

    tile_signature u_signature (
        .clk           (clk_input),
        .test_enable   (scan_en),
        .reset         (core_reset),
        .word_valid    (word_valid_signature),
        .word          (word_signature),
        .window_width  (window_width),
        .window_height (window_height),
        .full_update   (full_update),
        .frame_abort   (frame_abort),
        .row_valid     (row_valid),
        .row_index     (row_index),
        .row_mask      (row_mask),
        .frame_done    (frame_done),
        .busy          (input_busy)
    );

    update_scheduler u_scheduler (
        .clk                        (clk_scheduler),
        .reset                      (core_reset),
        .core_config_request_synced (core_config_request_synced),
        .core_config_data           (core_config_data),
        .core_config_ack            (core_config_ack),
        .core_needs_config          (core_needs_config),
        .status_request             (status_request),
        .status_data                (status_data),
        .status_ack                 (status_ack),
        .window_width               (window_width),
        .window_height              (window_height),
        .frame_start_read           (frame_start_read),
        .row_valid                  (row_valid),
        .row_index                  (row_index),
        .row_mask                   (row_mask),
        .frame_done                 (frame_done),
        .line_period                (line_period),
        .frame_period               (frame_period),
        .frame_period_valid         (frame_period_valid),
        .pix_reset_seen             (pix_reset_seen),
        .tl_reset_seen              (tl_reset_seen),
        .abandon_valid_0            (abandon_valid_0),
        .abandon_row_0              (abandon_row_0),
        .abandon_valid_1            (abandon_valid_1),
        .abandon_row_1              (abandon_row_1),
        .wake_cycles                (wake_cycles),
        .full_update                (full_update),
        .frame_abort                (frame_abort),
        .coded_rects                (list_rects),
        .list_rate                  (list_rate),
        .list_number                (list_number),
        .list_grant                 (list_grant),
        .busy                       (scheduler_busy)
    );

    // ENCODERS
    // The count is checked in a constant function because a $fatal in a generate block is only a
    // warning in Verilator under -Wno-fatal, whereas a failed constant function stops every reader.
    function integer checked_encoder_count;
        input integer count;
        begin
            if (count != 2)
                $fatal(1, "ENCODER_COUNT is %0d, but the RTL builds only 2 encoders", count);
            checked_encoder_count = count;
        end
    endfunction

    generate
        if (checked_encoder_count(ENCODER_COUNT) == 2) begin : g_encoders
            slice_encoder #(.HALF(0)) u_encoder_0 (
                .clk           (clk_encoder_0),
                .test_enable   (scan_en),
                .reset         (core_reset),
                .word_valid    (word_valid_encoder_0),
                .word          (word_encoder_0),
                .window_width  (window_width),
                .window_height (window_height),
                .list_rects    (list_rects),
                .list_rate     (list_rate),
                .list_number   (list_number),
                .frame_abort   (frame_abort),
                .queue_valid   (queue_valid_0),
                .queue_data    (queue_data_0),
                .queue_tag     (queue_tag_0),
                .queue_credit  (queue_credit_0),
                .queue_flush   (queue_flush),
                .abandon_valid (abandon_valid_0),
                .abandon_row   (abandon_row_0),
                .busy          (encoder_busy_0)
            );

            slice_encoder #(.HALF(1)) u_encoder_1 (
                .clk           (clk_encoder_1),
                .test_enable   (scan_en),
                .reset         (core_reset),
                .word_valid    (word_valid_encoder_1),
                .word          (word_encoder_1),
                .window_width  (window_width),
                .window_height (window_height),
                .list_rects    (list_rects),
                .list_rate     (list_rate),
                .list_number   (list_number),
                .frame_abort   (frame_abort),
                .queue_valid   (queue_valid_1),
                .queue_data    (queue_data_1),
                .queue_tag     (queue_tag_1),
                .queue_credit  (queue_credit_1),
                .queue_flush   (queue_flush),
                .abandon_valid (abandon_valid_1),
                .abandon_row   (abandon_row_1),
                .busy          (encoder_busy_1)
            );
        end
    endgenerate

    rate_buffer u_rate (
        .clk_rate       (clk_rate),
        .clk_aon        (clk_aon),
        .test_enable    (scan_en),
        .core_reset     (core_reset),
        .rst_core_n     (rst_core_n),
        .queue_valid_0  (queue_valid_0),
        .queue_data_0   (queue_data_0),
        .queue_tag_0    (queue_tag_0),
        .queue_credit_0 (queue_credit_0),
        .queue_valid_1  (queue_valid_1),
        .queue_data_1   (queue_data_1),
        .queue_tag_1    (queue_tag_1),
        .queue_credit_1 (queue_credit_1),
        .queue_flush    (queue_flush),
        .list_grant     (list_grant),
        .tl_reset_seen  (tl_reset_seen),
        .busy           (rate_busy),
        .clk_tl         (clk_tl),
        .rst_tl_n       (rst_tl_n),
        .tl_valid       (tl_valid),
        .tl_ready       (tl_ready),
        .tl_start       (tl_start),
        .tl_end         (tl_end),
        .tl_data        (tl_data)
    );

endmodule
