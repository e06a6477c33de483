// Pixel input: window drop, input FIFO into the core and the period measurements.
module pixel_input (
    // PIXEL SIDE
    input  wire         clk_pix,
    input  wire         rst_pix_n,
    input  wire         pix_valid,
    input  wire         pix_frame_start,
    input  wire         pix_line_start,
    input  wire [119:0] pix_data,
    input  wire         pix_config_request,
    input  wire [47:0]  pix_config_data,
    output wire         pix_config_ack,
    output wire         pix_needs_config,

    // CORE SIDE
    input  wire         clk_aon,
    input  wire         clk_input,
    input  wire         rst_core_n,
    input  wire         core_reset,
    output wire         word_valid_signature,
    output wire [121:0] word_signature,
    output wire         word_valid_encoder_0,
    output wire [61:0]  word_encoder_0,
    output wire         word_valid_encoder_1,
    output wire [61:0]  word_encoder_1,
    output wire         fifo_not_empty,
    output wire         wake_seen,
    output wire         first_read,
    output wire         pix_reset_seen,
    output wire [15:0]  line_period,
    output wire [25:0]  frame_period,
    output wire         frame_period_valid,
    output wire         frame_start_read
);

    // PIXEL RESET
    wire pix_reset;

    reset_sync u_pix_reset (
        .clk        (clk_pix),
        .reset_n_in (rst_pix_n),
        .reset_out  (pix_reset)
    );

    // CONFIGURATION
    wire [9:0]  shadow_x_first;
    wire [10:0] shadow_x_end;
    wire [12:0] shadow_y_first;
    wire [13:0] shadow_y_end;

    input_config u_config (
        .clk            (clk_pix),
        .reset          (pix_reset),
        .request        (pix_config_request),
        .data           (pix_config_data),
        .ack            (pix_config_ack),
        .needs_config   (pix_needs_config),
        .shadow_x_first (shadow_x_first),
        .shadow_x_end   (shadow_x_end),
        .shadow_y_first (shadow_y_first),
        .shadow_y_end   (shadow_y_end)
    );

    // WINDOW DROP
    wire         write_valid;
    wire [121:0] write_word;
    wire         fifo_reset;

    input_position u_position (
        .clk             (clk_pix),
        .reset           (pix_reset),
        .fifo_reset      (fifo_reset),
        .pix_valid       (pix_valid),
        .pix_frame_start (pix_frame_start),
        .pix_line_start  (pix_line_start),
        .pix_data        (pix_data),
        .configured      (~pix_needs_config),
        .shadow_x_first  (shadow_x_first),
        .shadow_x_end    (shadow_x_end),
        .shadow_y_first  (shadow_y_first),
        .shadow_y_end    (shadow_y_end),
        .write_valid     (write_valid),
        .write_word      (write_word)
    );

    // INPUT FIFO
    wire [3:0]   write_pointer;
    wire [3:0]   read_pointer;
    wire         far_seen;
    wire         read_caught;
    wire [975:0] storage;
    wire         read_valid;
    wire [121:0] read_word;

    input_fifo_write u_fifo_write (
        .clk           (clk_pix),
        .rst_pix_n     (rst_pix_n),
        .rst_core_n    (rst_core_n),
        .write_valid   (write_valid),
        .write_word    (write_word),
        .read_pointer  (read_pointer),
        .read_caught   (read_caught),
        .write_pointer (write_pointer),
        .far_seen      (far_seen),
        .fifo_reset    (fifo_reset),
        .storage       (storage)
    );

    input_fifo_read u_fifo_read (
        .clk_aon              (clk_aon),
        .clk_input            (clk_input),
        .core_reset           (core_reset),
        .rst_pix_n            (rst_pix_n),
        .rst_core_n           (rst_core_n),
        .write_pointer        (write_pointer),
        .far_seen             (far_seen),
        .storage              (storage),
        .read_pointer         (read_pointer),
        .read_valid           (read_valid),
        .read_word            (read_word),
        .word_valid_signature (word_valid_signature),
        .word_signature       (word_signature),
        .word_valid_encoder_0 (word_valid_encoder_0),
        .word_encoder_0       (word_encoder_0),
        .word_valid_encoder_1 (word_valid_encoder_1),
        .word_encoder_1       (word_encoder_1),
        .fifo_not_empty       (fifo_not_empty),
        .wake_seen            (wake_seen),
        .first_read           (first_read),
        .frame_start_read     (frame_start_read),
        .pix_reset_seen       (pix_reset_seen),
        .read_caught          (read_caught)
    );

    // PERIODS
    input_period u_period (
        .clk_aon            (clk_aon),
        .clk_input          (clk_input),
        .core_reset         (core_reset),
        .read_valid         (read_valid),
        .read_flags         (read_word[121:120]),
        .frame_start_read   (frame_start_read),
        .line_period        (line_period),
        .frame_period       (frame_period),
        .frame_period_valid (frame_period_valid)
    );

endmodule
