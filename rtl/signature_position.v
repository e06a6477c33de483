// Pair and line position of the signature words, and the tile boundaries they reach.
module signature_position (
    input  wire        clk,
    input  wire        reset,
    input  wire        word_valid,
    input  wire [1:0]  word_flags,       // {sof, sol}
    input  wire        frame_active,
    input  wire        frame_abort,
    input  wire [10:0] window_width,
    input  wire [12:0] window_height,
    output wire        frame_accept,     // a sof word is taken
    output wire [3:0]  next_column,      // stage 0: column of the word at the input
    output wire        next_tile_first,  // stage 0: the word at the input starts a tile
    output reg         same_column,      // stage 1: the word continues the last word's column
    output reg         update,           // stage 1: the word goes into its column's CRC
    output reg  [14:0] column_select,    // stage 1: one-hot column of that word
    output wire [3:0]  column,
    output wire [5:0]  row,
    output wire        tile_end,
    output wire        row_last,
    output wire        frame_last,
    output reg  [3:0]  columns           // C, tile columns of a half
);

    // FRAME GEOMETRY
    // W and H change in the cycle after the sof word was read. They are
    // first used here, registered, by the sof word's second stage.
    reg [9:0]  last_pair;
    reg [11:0] last_line;

    always @(posedge clk) begin
        if (reset) begin
            last_pair <= 10'd0;
            last_line <= 12'd0;
            columns   <= 4'd1;
        end else begin
            last_pair <= window_width[10:1] - 10'd1;
            last_line <= window_height[11:0] - 12'd1;
            columns   <= window_width[10:7] + {3'd0, |window_width[6:1]};
        end
    end

    // STAGE 1: POSITION
    // The flags that steer the CRC loop are registered here. Only the sof
    // word sees the old W and H at this stage, and it is always in range.
    wire accept = word_valid && !frame_abort && (word_flags[1] || frame_active);

    reg [9:0]  x;
    reg [12:0] y;

    wire [9:0]  next_x = word_flags[0] ? 10'd0 : ((x == 10'h3FF) ? x : x + 10'd1);
    wire [12:0] next_y = word_flags[1] ? 13'd0
                       : ((word_flags[0] && y != 13'h1FFF) ? y + 13'd1 : y);
    // Pairs and lines beyond W and H only come from a window that the two
    // sides applied to different frames. They are not absorbed.
    wire next_in_range = word_flags[1] || ((next_x <= last_pair) && (next_y <= {1'b0, last_line}));

    assign next_column     = next_x[9:6];
    assign next_tile_first = (next_x[5:0] == 6'd0) && (next_y[5:0] == 6'd0);

    always @(posedge clk) begin
        if (reset) begin
            update        <= 1'b0;
            column_select <= 15'd0;
            same_column   <= 1'b0;
            x             <= 10'd0;
            y             <= 13'd0;
        end else begin
            update        <= accept && next_in_range;
            column_select <= (accept && next_in_range) ? (15'd1 << next_x[9:6]) : 15'd0;
            if (accept) begin
                same_column <= (next_x[9:6] == x[9:6]) && !next_tile_first;
                x           <= next_x;
                y           <= next_y;
            end
        end
    end

    assign frame_accept = accept & word_flags[1];

    // STAGE 2: TILE BOUNDARIES
    wire pair_last = (x == last_pair);
    wire line_last = (y[11:0] == last_line);

    assign column     = x[9:6];
    assign row        = y[11:6];
    assign tile_end   = update && ((x[5:0] == 6'h3F) || pair_last) && ((y[5:0] == 6'h3F) || line_last);
    assign row_last   = pair_last;
    assign frame_last = pair_last && line_last;

endmodule
