// Pixel end of the configuration handshake, with the shadow of the window.
module input_config (
    input  wire        clk,
    input  wire        reset,
    input  wire        request,          // clk_cfg level
    input  wire [47:0] data,             // held stable while request is high
    output reg         ack,
    output reg         needs_config,
    output reg  [9:0]  shadow_x_first,   // pairs
    output reg  [10:0] shadow_x_end,     // pairs, first pair after the window
    output reg  [12:0] shadow_y_first,
    output reg  [13:0] shadow_y_end      // first line after the window
);

    wire request_synced;

    sync_flop u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_synced)
    );

    // FIELDS
    wire [10:0] window_x      = data[10:0];
    wire [10:0] window_width  = data[21:11];
    wire [12:0] window_y      = data[34:22];
    wire [12:0] window_height = data[47:35];

    // HANDSHAKE AND SHADOW
    // The acknowledge is high in reset and falls once the request is seen low,
    // so the word that is taken next is one offered after this side's reset.
    always @(posedge clk) begin
        if (reset) begin
            ack            <= 1'b1;
            needs_config   <= 1'b1;
            shadow_x_first <= 10'd0;
            shadow_x_end   <= 11'd0;
            shadow_y_first <= 13'd0;
            shadow_y_end   <= 14'd0;
        end else if (request_synced && !ack) begin
            ack            <= 1'b1;
            needs_config   <= 1'b0;
            shadow_x_first <= window_x[10:1];
            shadow_x_end   <= {1'b0, window_x[10:1]} + {1'b0, window_width[10:1]};
            shadow_y_first <= window_y;
            shadow_y_end   <= {1'b0, window_y} + {1'b0, window_height};
        end else if (!request_synced) begin
            ack <= 1'b0;
        end
    end

endmodule
