// Core clock gates, always-on branch, core reset synchronizer and wake counter.
module core_clocking (
    input  wire       clk_core,
    input  wire       rst_core_n,
    input  wire       scan_en,

    output wire       clk_aon,
    output wire       clk_input,
    output wire       clk_encoder_0,
    output wire       clk_encoder_1,
    output wire       clk_scheduler,
    output wire       clk_rate,
    output wire       core_reset,

    input  wire       core_config_request,
    input  wire       core_config_ack,
    output wire       core_config_request_synced,

    input  wire       fifo_not_empty,
    input  wire       wake_seen,
    input  wire       first_read,
    input  wire       pix_reset_seen,
    input  wire       tl_reset_seen,
    input  wire       input_busy,
    input  wire       encoder_busy_0,
    input  wire       encoder_busy_1,
    input  wire       scheduler_busy,
    input  wire       rate_busy,

    output reg  [7:0] wake_cycles
);

    assign clk_aon = clk_core;

    // RESET AND REQUEST SYNCHRONIZERS
    reset_sync u_core_reset_sync (
        .clk        (clk_aon),
        .reset_n_in (rst_core_n),
        .reset_out  (core_reset)
    );

    sync_flop u_request_sync (
        .clk      (clk_aon),
        .async_in (core_config_request),
        .sync_out (core_config_request_synced)
    );

    // ENABLE CONDITIONS
    // Each region also stays open for one cycle after its condition falls,
    // so that the last pulse sent into it by another region is sampled. The
    // encoders and the scheduler run whenever the input region does, because
    // the words and row reports that start their work arrive from it. The
    // encoders also run while the rate region is busy, so that no queue credit
    // returned during a drain is lost.
    wire transfer    = core_config_request_synced != core_config_ack;

    // FIFO RESET WINDOW
    // Every region runs for 16 cycles after either FIFO's reset level changes,
    // long enough for each to act on the change. A level that stays set while
    // clk_pix is stopped, as after a core reset during self-refresh, then
    // lets the gates close.
    localparam [4:0] RESET_WINDOW = 5'd16;

    reg  [1:0] reset_levels;
    reg  [4:0] reset_window;
    wire       reset_changed = {pix_reset_seen, tl_reset_seen} != reset_levels;
    wire       fifo_reset    = reset_changed || reset_window != 5'd0;

    always @(posedge clk_aon) begin
        if (core_reset) begin
            reset_levels <= {pix_reset_seen, tl_reset_seen};
            reset_window <= RESET_WINDOW;
        end else begin
            reset_levels <= {pix_reset_seen, tl_reset_seen};
            if (reset_changed)
                reset_window <= RESET_WINDOW;
            else if (reset_window != 5'd0)
                reset_window <= reset_window - 5'd1;
        end
    end

    wire input_work  = fifo_not_empty || input_busy;
    wire encoder_any = encoder_busy_0 || encoder_busy_1;

    wire [4:0] condition;
    assign condition[0] = input_work || fifo_reset;
    assign condition[1] = input_work || encoder_busy_0 || rate_busy || fifo_reset;
    assign condition[2] = input_work || encoder_busy_1 || rate_busy || fifo_reset;
    assign condition[3] = input_work || encoder_any || scheduler_busy || transfer || fifo_reset;
    assign condition[4] = encoder_any || rate_busy || fifo_reset;

    reg  [4:0] condition_delayed;
    reg  [4:0] region_enable;
    reg        root_enable;

    always @(posedge clk_aon) begin
        if (core_reset) begin
            condition_delayed <= 5'b11111;
            region_enable     <= 5'b11111;
            root_enable       <= 1'b1;
        end else begin
            condition_delayed <= condition;
            region_enable     <= condition | condition_delayed;
            root_enable       <= |(condition | condition_delayed);
        end
    end

    // CLOCK GATES
    wire clk_root;

    clock_gate u_root_gate (
        .clk         (clk_core),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_root)
    );

    clock_gate u_gate_input (
        .clk         (clk_root),
        .enable      (region_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (clk_input)
    );

    clock_gate u_gate_encoder_0 (
        .clk         (clk_root),
        .enable      (region_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_encoder_0)
    );

    clock_gate u_gate_encoder_1 (
        .clk         (clk_root),
        .enable      (region_enable[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_encoder_1)
    );

    clock_gate u_gate_scheduler (
        .clk         (clk_root),
        .enable      (region_enable[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_scheduler)
    );

    clock_gate u_gate_rate (
        .clk         (clk_root),
        .enable      (region_enable[4]),
        .test_enable (scan_en),
        .gated_clk   (clk_rate)
    );

    // WAKE COUNTER
    // wake_seen is taken to be high in the cycle after the synchronizer's
    // second stage changed, and first_read in the cycle after the read edge.
    // The edge that sees wake_seen is the third after the one that sampled the
    // new pointer, so the count starts at 4 with the part cycle of the write.
    localparam [7:0] WAKE_START = 8'd4;

    reg       waking;
    reg [7:0] wake_count;

    always @(posedge clk_aon) begin
        if (core_reset) begin
            waking      <= 1'b0;
            wake_count  <= 8'd0;
            wake_cycles <= 8'd0;
        end else if (wake_seen) begin
            waking     <= 1'b1;
            wake_count <= WAKE_START;
        end else if (waking) begin
            if (first_read) begin
                waking <= 1'b0;
                if (wake_count > wake_cycles)
                    wake_cycles <= wake_count;
            end else if (wake_count != 8'hFF) begin
                wake_count <= wake_count + 8'd1;
            end
        end
    end

endmodule
