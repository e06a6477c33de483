// Line and frame period measurement from the words read.
module input_period (
    input  wire        clk_aon,
    input  wire        clk_input,
    input  wire        core_reset,
    input  wire        read_valid,
    input  wire [1:0]  read_flags,        // {sof, sol} of the read register
    input  wire        frame_start_read,
    output reg  [15:0] line_period,
    output reg  [25:0] frame_period,
    output reg         frame_period_valid
);

    // LINE PERIOD
    // Counted on the input clock, which runs without a break from a frame's
    // first word to its last row report.
    reg  [15:0] line_count;
    wire line_read  = read_valid & read_flags[0];
    wire frame_read = read_valid & read_flags[1];

    always @(posedge clk_input) begin
        if (core_reset) begin
            line_count  <= 16'hFFFF;
            line_period <= 16'hFFFF;
        end else begin
            if (line_read)
                line_count <= 16'd1;
            else if (line_count != 16'hFFFF)
                line_count <= line_count + 16'd1;

            if (frame_read)
                line_period <= 16'hFFFF;
            else if (line_read && line_count < line_period)
                line_period <= line_count;
        end
    end

    // FRAME PERIOD
    // Always-on, since the input clock may stop between frames. The counter
    // holds once saturated.
    reg [25:0] frame_count;
    reg        frame_seen;

    always @(posedge clk_aon) begin
        if (core_reset) begin
            frame_count        <= 26'h3FFFFFF;
            frame_seen         <= 1'b0;
            frame_period       <= 26'd0;
            frame_period_valid <= 1'b0;
        end else if (frame_start_read) begin
            frame_count        <= 26'd1;
            frame_seen         <= 1'b1;
            frame_period       <= frame_count;
            frame_period_valid <= frame_seen;
        end else if (frame_count != 26'h3FFFFFF) begin
            frame_count <= frame_count + 26'd1;
        end
    end

endmodule
