// Position counters and window drop of the pixel stream, forming the FIFO words.
module input_position (
    input  wire         clk,
    input  wire         reset,
    input  wire         fifo_reset,
    input  wire         pix_valid,
    input  wire         pix_frame_start,
    input  wire         pix_line_start,
    input  wire [119:0] pix_data,
    input  wire         configured,
    input  wire [9:0]   shadow_x_first,
    input  wire [10:0]  shadow_x_end,
    input  wire [12:0]  shadow_y_first,
    input  wire [13:0]  shadow_y_end,
    output wire         write_valid,
    output wire [121:0] write_word
);

    // The word of a kept cycle is written into the FIFO at the edge that
    // samples the pins, so the pins only steer a small decode. The window
    // compares are made from registers, for each of the three kinds of cycle
    // that can come next, and the position counters run one cycle behind.

    // CYCLE KIND
    wire frame_start = pix_valid & pix_frame_start;
    wire line_start  = pix_valid & (pix_line_start | pix_frame_start);

    reg in_valid;
    reg in_frame_start;
    reg in_line_start;

    always @(posedge clk) begin
        if (reset) begin
            in_valid       <= 1'b0;
            in_frame_start <= 1'b0;
            in_line_start  <= 1'b0;
        end else begin
            in_valid       <= pix_valid;
            in_frame_start <= frame_start;
            in_line_start  <= line_start;
        end
    end

    // ACTIVE WINDOW
    // The window is taken from the shadow at every frame start, and applies
    // from that frame's first pair. A frame that starts while the FIFO is in
    // reset is dropped whole, as is the rest of one that the reset cuts.
    reg        frame_enabled;
    reg [9:0]  x_first;
    reg [10:0] x_end;
    reg [12:0] y_first;
    reg [13:0] y_end;

    always @(posedge clk) begin
        if (reset) begin
            frame_enabled <= 1'b0;
            x_first       <= 10'd0;
            x_end         <= 11'd0;
            y_first       <= 13'd0;
            y_end         <= 14'd0;
        end else if (frame_start) begin
            frame_enabled <= configured & ~fifo_reset;
            x_first       <= shadow_x_first;
            x_end         <= shadow_x_end;
            y_first       <= shadow_y_first;
            y_end         <= shadow_y_end;
        end else if (fifo_reset) begin
            frame_enabled <= 1'b0;
        end
    end

    // POSITION
    // The counters hold the position before the last cycle. Both saturate so
    // that a long line or frame never wraps back into the window.
    reg [10:0] x_held;
    reg [12:0] y_held;

    wire [10:0] x_last  = in_line_start ? 11'd0 : x_held;
    wire [12:0] y_step  = (y_held == 13'h1FFF) ? y_held : y_held + 13'd1;
    wire [12:0] y_last  = in_frame_start ? 13'd0 : (in_line_start ? y_step : y_held);

    wire [10:0] x_now   = !in_valid ? x_held : ((x_last == 11'h7FF) ? x_last : x_last + 11'd1);
    wire [12:0] y_now   = in_valid ? y_last : y_held;
    wire [12:0] y_below = (y_now == 13'h1FFF) ? y_now : y_now + 13'd1;

    always @(posedge clk) begin
        if (reset) begin
            x_held <= 11'h7FF;
            y_held <= 13'h1FFF;
        end else begin
            x_held <= x_now;
            y_held <= y_now;
        end
    end

    // WINDOW DROP
    wire x_inside    = (x_now >= {1'b0, x_first}) && (x_now < x_end);
    wire y_inside    = (y_now >= y_first) && ({1'b0, y_now} < y_end);
    wire y_below_in  = (y_below >= y_first) && ({1'b0, y_below} < y_end);

    wire keep_pair  = frame_enabled && x_inside && y_inside;
    wire keep_line  = frame_enabled && (x_first == 10'd0) && y_below_in;
    wire keep_frame = configured && !fifo_reset
                   && (shadow_x_first == 10'd0) && (shadow_x_end != 11'd0)
                   && (shadow_y_first == 13'd0) && (shadow_y_end != 14'd0);

    wire keep = pix_valid && !reset
             && (pix_frame_start ? keep_frame : (pix_line_start ? keep_line : keep_pair));

    // FIRST KEPT WORDS
    reg line_waiting;
    reg frame_waiting;

    wire line_first  = line_start  | line_waiting;
    wire frame_first = frame_start | frame_waiting;

    always @(posedge clk) begin
        if (reset) begin
            line_waiting  <= 1'b0;
            frame_waiting <= 1'b0;
        end else if (pix_valid) begin
            line_waiting  <= line_first  & ~keep;
            frame_waiting <= frame_first & ~keep;
        end
    end

    assign write_valid = keep;
    assign write_word  = {keep & frame_first, keep & line_first, pix_data};

endmodule
