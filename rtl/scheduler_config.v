// Core copy of the configuration, taken by handshake and applied at frame start.
module scheduler_config (
    input  wire        clk,
    input  wire        reset,
    input  wire        request_synced,
    input  wire [40:0] config_data,
    output reg         config_ack,
    output reg         needs_config,
    input  wire        frame_start,
    output reg  [10:0] window_width,
    output reg  [12:0] window_height,
    output reg  [15:0] grant,
    output wire        apply_full,
    output wire        apply_geometry,
    output wire        transfer_busy
);

    // SHADOW
    reg        shadow_valid;
    reg [10:0] shadow_width;
    reg [12:0] shadow_height;
    reg [15:0] shadow_grant;
    reg        shadow_full;

    wire take = request_synced && !config_ack;
    wire apply = frame_start && shadow_valid;

    assign apply_geometry = apply && (shadow_width != window_width || shadow_height != window_height);
    assign apply_full = apply_geometry || (apply && shadow_full);
    assign transfer_busy = request_synced != config_ack;

    // HANDSHAKE
    // High in reset, as on the pixel side, and low once the request is seen low
    always @(posedge clk) begin
        if (reset) begin
            config_ack <= 1'b1;
            needs_config <= 1'b1;
        end else if (take) begin
            config_ack <= 1'b1;
            needs_config <= 1'b0;
        end else if (!request_synced) begin
            config_ack <= 1'b0;
        end
    end

    // Full-update requests of every transfer since the last frame start are
    // kept, because a later transfer carries the bit cleared.
    always @(posedge clk) begin
        if (reset) begin
            shadow_valid <= 1'b0;
        end else if (take) begin
            shadow_valid <= 1'b1;
            shadow_width <= config_data[10:0];
            shadow_height <= config_data[23:11];
            shadow_grant <= config_data[39:24];
            shadow_full <= (shadow_valid && !frame_start && shadow_full) || config_data[40];
        end else if (frame_start) begin
            shadow_valid <= 1'b0;
            shadow_full <= 1'b0;
        end
    end

    // APPLIED
    always @(posedge clk) begin
        if (reset) begin
            window_width <= 11'd1920;
            window_height <= 13'd1080;
            grant <= 16'd0;
        end else if (apply) begin
            window_width <= shadow_width;
            window_height <= shadow_height;
            grant <= shadow_grant;
        end
    end

endmodule
