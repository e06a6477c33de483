// Rate buffer: slice queues, credit pacer, packet builder and the output to clk_tl.
module rate_buffer (
    input  wire         clk_rate,
    input  wire         clk_aon,
    input  wire         test_enable,
    input  wire         core_reset,
    input  wire         rst_core_n,

    input  wire         queue_valid_0,
    input  wire [127:0] queue_data_0,
    input  wire [2:0]   queue_tag_0,
    output wire         queue_credit_0,
    input  wire         queue_valid_1,
    input  wire [127:0] queue_data_1,
    input  wire [2:0]   queue_tag_1,
    output wire         queue_credit_1,
    output reg          queue_flush,

    input  wire [15:0]  list_grant,
    output wire         tl_reset_seen,
    output reg          busy,

    input  wire         clk_tl,
    input  wire         rst_tl_n,
    output wire         tl_valid,
    input  wire         tl_ready,
    output wire         tl_start,
    output wire         tl_end,
    output wire [127:0] tl_data
);

    localparam FIFO_DEPTH = 4;

    // TRANSPORT RESET
    // The queues and the pacer are held empty while the output FIFO's core
    // side is in reset, and once more in the cycle of queue_flush, the edge at
    // which the encoders reload their credits. A word sampled at that edge is
    // dropped, so the encoders and the queues agree on the count.
    reg reset_seen_delayed;

    always @(posedge clk_rate) begin
        if (core_reset) begin
            reset_seen_delayed <= 1'b0;
            queue_flush        <= 1'b0;
        end else begin
            reset_seen_delayed <= tl_reset_seen;
            queue_flush        <= reset_seen_delayed && !tl_reset_seen;
        end
    end

    wire hold = tl_reset_seen || reset_seen_delayed || queue_flush;

    // QUEUES
    wire [1:0]   item_valid;
    wire [1:0]   item_descriptor;
    wire [9:0]   item_length;
    wire [1:0]   item_last;
    wire [1:0]   item_abandoned;
    wire [1:0]   item_take;
    wire         read_ready;
    wire         read_enable;
    wire         read_queue;
    wire [127:0] read_data;
    wire         queues_empty;

    rate_queues u_queues (
        .clk             (clk_rate),
        .test_enable     (test_enable),
        .reset           (core_reset),
        .clear           (hold),
        .queue_valid_0   (queue_valid_0),
        .queue_data_0    (queue_data_0),
        .queue_tag_0     (queue_tag_0),
        .queue_valid_1   (queue_valid_1),
        .queue_data_1    (queue_data_1),
        .queue_tag_1     (queue_tag_1),
        .queue_credit_0  (queue_credit_0),
        .queue_credit_1  (queue_credit_1),
        .item_valid      (item_valid),
        .item_descriptor (item_descriptor),
        .item_length     (item_length),
        .item_last       (item_last),
        .item_abandoned  (item_abandoned),
        .item_take       (item_take),
        .read_ready      (read_ready),
        .read_enable     (read_enable),
        .read_queue      (read_queue),
        .read_data       (read_data),
        .empty           (queues_empty)
    );

    // PACER
    wire [2:0]   fifo_read_seen;
    wire         fifo_write;
    wire [129:0] fifo_write_data;
    wire         pacer_idle;

    rate_pacer #(.FIFO_DEPTH(FIFO_DEPTH)) u_pacer (
        .clk             (clk_rate),
        .reset           (core_reset),
        .clear           (hold),
        .list_grant      (list_grant),
        .item_valid      (item_valid),
        .item_descriptor (item_descriptor),
        .item_length     (item_length),
        .item_last       (item_last),
        .item_abandoned  (item_abandoned),
        .item_take       (item_take),
        .read_ready      (read_ready),
        .read_enable     (read_enable),
        .read_queue      (read_queue),
        .read_data       (read_data),
        .fifo_read_seen  (fifo_read_seen),
        .fifo_write      (fifo_write),
        .fifo_data       (fifo_write_data),
        .idle            (pacer_idle)
    );

    // OUTPUT FIFO
    wire         tl_reset;
    wire         tl_caught;
    wire         fifo_empty;
    wire         fifo_valid;
    wire [129:0] fifo_read_data;
    wire         fifo_read;

    reset_sync u_tl_reset_sync (
        .clk        (clk_tl),
        .reset_n_in (rst_tl_n),
        .reset_out  (tl_reset)
    );

    rate_output_fifo #(.DEPTH(FIFO_DEPTH)) u_output_fifo (
        .clk_rate    (clk_rate),
        .clk_aon     (clk_aon),
        .core_reset  (core_reset),
        .rst_core_n  (rst_core_n),
        .write       (fifo_write),
        .write_data  (fifo_write_data),
        .read_seen   (fifo_read_seen),
        .core_empty  (fifo_empty),
        .core_caught (tl_reset_seen),
        .clk_tl      (clk_tl),
        .rst_tl_n    (rst_tl_n),
        .tl_reset    (tl_reset),
        .read_valid  (fifo_valid),
        .read_data   (fifo_read_data),
        .read        (fifo_read),
        .tl_caught   (tl_caught)
    );

    rate_tl_port u_tl_port (
        .clk_tl     (clk_tl),
        .tl_reset   (tl_reset),
        .tl_caught  (tl_caught),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_read_data),
        .fifo_read  (fifo_read),
        .tl_valid   (tl_valid),
        .tl_ready   (tl_ready),
        .tl_start   (tl_start),
        .tl_end     (tl_end),
        .tl_data    (tl_data)
    );

    // ACTIVITY
    always @(posedge clk_rate) begin
        if (core_reset)
            busy <= 1'b1;
        else
            busy <= !queues_empty || !pacer_idle || !fifo_empty || hold;
    end

endmodule
