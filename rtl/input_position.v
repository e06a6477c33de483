// Position counters and window drop of the pixel stream, forming the FIFO words.
module input_position (
    input  wire         clk,
    input  wire         reset,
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

    // INPUT REGISTER
    reg         in_valid;
    reg         in_frame_start;
    reg         in_line_start;
    reg [119:0] in_data;

    always @(posedge clk) begin
        if (reset) begin
            in_valid       <= 1'b0;
            in_frame_start <= 1'b0;
            in_line_start  <= 1'b0;
        end else begin
            in_valid       <= pix_valid;
            in_frame_start <= pix_valid & pix_frame_start;
            in_line_start  <= pix_valid & (pix_line_start | pix_frame_start);
        end
        in_data <= pix_data;
    end

    // ACTIVE WINDOW
    // The window is taken from the shadow at every frame start. The frame
    // start cycle itself compares against the shadow, so the new window
    // applies from its first pair.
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
        end else if (in_frame_start) begin
            frame_enabled <= configured;
            x_first       <= shadow_x_first;
            x_end         <= shadow_x_end;
            y_first       <= shadow_y_first;
            y_end         <= shadow_y_end;
        end
    end

    wire        enabled_now = in_frame_start ? configured     : frame_enabled;
    wire [9:0]  x_first_now = in_frame_start ? shadow_x_first : x_first;
    wire [10:0] x_end_now   = in_frame_start ? shadow_x_end   : x_end;
    wire [12:0] y_first_now = in_frame_start ? shadow_y_first : y_first;
    wire [13:0] y_end_now   = in_frame_start ? shadow_y_end   : y_end;

    // POSITION
    // Both counters saturate so that a long line or frame never wraps back
    // into the window.
    reg [10:0] x_next;   // pair index of the next valid cycle
    reg [12:0] y_line;

    wire [10:0] x_pair = in_line_start ? 11'd0 : x_next;
    wire [12:0] y_step = (y_line == 13'h1FFF) ? y_line : y_line + 13'd1;
    wire [12:0] y_pos  = in_frame_start ? 13'd0 : (in_line_start ? y_step : y_line);

    always @(posedge clk) begin
        if (reset) begin
            x_next <= 11'h7FF;
            y_line <= 13'h1FFF;
        end else if (in_valid) begin
            x_next <= (x_pair == 11'h7FF) ? x_pair : x_pair + 11'd1;
            y_line <= y_pos;
        end
    end

    // WINDOW DROP
    wire keep = in_valid && enabled_now
             && (x_pair >= {1'b0, x_first_now}) && (x_pair < x_end_now)
             && (y_pos >= y_first_now) && ({1'b0, y_pos} < y_end_now);

    // FIRST KEPT WORDS
    reg line_waiting;
    reg frame_waiting;

    wire line_first  = in_line_start  | line_waiting;
    wire frame_first = in_frame_start | frame_waiting;

    always @(posedge clk) begin
        if (reset) begin
            line_waiting  <= 1'b0;
            frame_waiting <= 1'b0;
        end else if (in_valid) begin
            line_waiting  <= line_first  & ~keep;
            frame_waiting <= frame_first & ~keep;
        end
    end

    assign write_valid = keep;
    assign write_word  = {keep & frame_first, keep & line_first, in_data};

endmodule
