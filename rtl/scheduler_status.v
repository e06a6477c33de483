// Status counters and the snapshot handshake towards the register port.
module scheduler_status (
    input  wire         clk,
    input  wire         reset,
    input  wire         list_pending,
    input  wire         core_configured,
    input  wire         pending_rose,
    input  wire         abandon_0,
    input  wire         abandon_1,
    input  wire         frame_counted,
    input  wire [15:0]  line_period,
    input  wire [25:0]  frame_period,
    input  wire [3:0]   list_count,
    input  wire [7:0]   list_rate,
    input  wire [7:0]   list_number,
    input  wire [7:0]   wake_cycles,
    input  wire         config_ack,
    output reg          status_request,
    output reg  [105:0] status_data,
    input  wire         status_ack,
    output wire         busy
);

    wire ack_synced;

    sync_flop u_ack_sync (
        .clk      (clk),
        .async_in (status_ack),
        .sync_out (ack_synced)
    );

    // COUNTERS
    reg [15:0] abandon_count;
    reg [15:0] frame_count;

    wire [16:0] abandon_sum = {1'b0, abandon_count} + {16'd0, abandon_0} + {16'd0, abandon_1};

    always @(posedge clk) begin
        if (reset) begin
            abandon_count <= 16'd0;
            frame_count <= 16'd0;
        end else begin
            abandon_count <= abandon_sum[16] ? 16'hffff : abandon_sum[15:0];
            if (frame_counted)
                frame_count <= frame_count + 16'd1;
        end
    end

    // SNAPSHOT
    reg event_pending;
    reg event_abandon;
    reg snapshot_owed;     // one snapshot after reset brings the register side to reset values
    reg config_ack_seen;

    wire [105:0] live = {frame_count, wake_cycles, list_number, list_rate, list_count,
                         abandon_count, frame_period, line_period,
                         event_abandon, event_pending, core_configured, list_pending};

    wire changed = (live[105:4] != status_data[105:4]) || (live[1:0] != status_data[1:0]);
    wire send = !status_request && !ack_synced &&
                (changed || event_pending || event_abandon || snapshot_owed);

    assign busy = status_request || ack_synced || changed ||
                  event_pending || event_abandon || snapshot_owed ||
                  (config_ack && !config_ack_seen);

    always @(posedge clk) begin
        if (reset) begin
            status_request <= 1'b0;
            event_pending <= 1'b0;
            event_abandon <= 1'b0;
            snapshot_owed <= 1'b1;
            config_ack_seen <= 1'b0;
        end else begin
            config_ack_seen <= config_ack;
            if (send) begin
                status_data <= live;
                status_request <= 1'b1;
                snapshot_owed <= 1'b0;
                event_pending <= pending_rose;
                event_abandon <= abandon_0 || abandon_1;
            end else begin
                event_pending <= event_pending || pending_rose;
                event_abandon <= event_abandon || abandon_0 || abandon_1;
            end

            // Every configuration transfer taken is answered by a snapshot,
            // so the register side is refreshed after a reset of its own.
            if (config_ack && !config_ack_seen)
                snapshot_owed <= 1'b1;

            if (status_request && ack_synced)
                status_request <= 1'b0;
        end
    end

endmodule
