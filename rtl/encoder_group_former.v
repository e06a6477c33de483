// Cuts each line of one half into segments and groups of three pixels with their line above.
module encoder_group_former #(
    parameter HALF = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         flush,

    // INPUT BUFFER HEAD
    input  wire         head_valid,
    input  wire [61:0]  head_word,
    output wire         head_pop,

    // ACTIVE LIST
    input  wire [183:0] list_rects,
    input  wire [7:0]   list_rate,
    input  wire [7:0]   list_number,
    input  wire [10:0]  window_width,
    input  wire [12:0]  window_height,

    // ABANDONED ROW
    input  wire         abandon_valid,
    input  wire [5:0]   abandon_row,

    // LINE ABOVE
    output wire         read_request,
    output wire [8:0]   read_word,
    input  wire         read_accept,
    input  wire         read_valid,
    input  wire [119:0] read_data,

    // DESCRIPTOR
    output wire         desc_push,
    output wire [59:0]  desc_info,
    input  wire         desc_room,

    // GROUP ISSUED THIS CYCLE
    output wire         issue_group,
    output wire         issue_first,
    output wire [1:0]   issue_segment,
    output wire [20:0]  issue_hashes,

    // ITEM
    output reg          item_valid,
    output reg          item_desc,
    output reg  [89:0]  item_pixels,
    output reg  [119:0] item_above,
    output reg          item_has_above,
    output reg          item_first,
    output reg          item_second,
    output reg          item_parity,
    output reg          item_last,
    output reg  [1:0]   item_count,
    output reg  [3:0]   item_column,
    output reg  [1:0]   item_segment,
    output reg  [7:0]   item_rate,
    output reg  [20:0]  item_hashes,

    output wire         frame_active,
    output wire         busy
);

    localparam [1:0] SEG_NONE = 2'd0;
    localparam [1:0] SEG_FIND = 2'd1;
    localparam [1:0] SEG_DESC = 2'd2;
    localparam [1:0] SEG_RUN  = 2'd3;

    function [6:0] pixel_hash;
        input [29:0] p;
        pixel_hash = p[6:0] ^ p[13:7] ^ p[20:14] ^ p[27:21] ^ {5'b0, p[29:28]};
    endfunction

    // HEAD WORD
    wire        head_sof = head_word[61];
    wire        head_sol = head_word[60];

    reg  [11:0] line_y;
    reg  [9:0]  pair_x;
    reg         sol_done;
    reg         in_frame;

    wire [11:0] next_y     = head_sof ? 12'd0 : line_y + 12'd1;
    wire        line_head  = head_valid && head_sol && !sol_done;
    wire        row_head   = line_head && (next_y[5:0] == 6'd0);
    wire [10:0] head_x     = {pair_x, 1'b0};

    // SEGMENT STATE
    reg  [1:0]  seg_state;
    reg  [14:0] segments_left;
    reg         line_above;
    reg         line_first;
    reg         row_skip;
    reg  [1:0]  seg_id;
    reg  [3:0]  seg_column;
    reg  [2:0]  seg_rect;
    reg  [10:0] seg_start;
    reg  [10:0] seg_end;
    reg  [10:0] seg_width;
    reg         seg_row_start;
    reg         seg_first_of_line;

    // ROW SET-UP
    reg  [2:0]   setup_step;
    reg          setup_done;
    reg  [5:0]   setup_row;
    reg  [7:0]   row_rate;
    reg  [7:0]   row_number;
    reg  [10:0]  row_width;
    reg  [12:0]  row_height;
    reg  [14:0]  owned;
    reg  [44:0]  owner;
    reg  [14:0]  start_mask;
    reg  [14:0]  end_mask;

    wire line_start = line_head && seg_state == SEG_NONE && (!row_head || setup_done);

    wire [3:0] columns = row_width[10:7] + {3'b0, |row_width[6:0]};

    reg  [14:0] map_owned;
    reg  [44:0] map_owner;
    reg  [14:0] map_start;
    reg  [14:0] map_end;
    reg  [4:0]  global_col;
    reg  [22:0] entry;

    always @(*) begin : owner_map
        integer col, rect;
        map_owned = 15'b0;
        map_owner = 45'b0;
        for (col = 0; col < 15; col = col + 1) begin
            global_col = col[4:0] + (HALF ? {1'b0, columns} : 5'd0);
            for (rect = 7; rect >= 0; rect = rect - 1) begin
                entry = list_rects[23*rect +: 23];
                if (entry[22] && (entry[11:6] <= setup_row) && (setup_row <= entry[5:0]) &&
                    (entry[21:17] <= global_col) && (global_col <= entry[16:12]) &&
                    (col[3:0] < columns)) begin
                    map_owned[col] = 1'b1;
                    map_owner[3*col +: 3] = rect[2:0];
                end
            end
        end
    end

    always @(*) begin : owner_edges
        integer col;
        for (col = 0; col < 15; col = col + 1) begin
            if (col == 0)
                map_start[col] = owned[col];
            else
                map_start[col] = owned[col] && (!owned[col-1] || owner[3*col +: 3] != owner[3*(col-1) +: 3]);
            if (col == 14)
                map_end[col] = owned[col];
            else
                map_end[col] = owned[col] && (!owned[col+1] || owner[3*col +: 3] != owner[3*(col+1) +: 3]);
        end
    end

    always @(posedge clk) begin
        if (reset || flush) begin
            setup_step <= 3'd0;
            setup_done <= 1'b0;
            setup_row  <= 6'd0;
            row_width  <= 11'd0;
            row_height <= 13'd0;
            start_mask <= 15'b0;
            end_mask   <= 15'b0;
        end else begin
            case (setup_step)
                3'd0: if (row_head && !setup_done && seg_state == SEG_NONE) begin
                    setup_step <= 3'd1;
                    setup_row  <= next_y[11:6];
                end
                // The list changes in the cycle after the sof word is read, so it is used two cycles later.
                3'd1: setup_step <= 3'd2;
                3'd2: begin
                    row_width  <= window_width;
                    row_height <= window_height;
                    setup_step <= 3'd3;
                end
                3'd3: setup_step <= 3'd4;
                3'd4: begin
                    start_mask <= map_start;
                    end_mask   <= map_end;
                    setup_done <= 1'b1;
                    setup_step <= 3'd0;
                end
                default: setup_step <= 3'd0;
            endcase
            if (line_start)
                setup_done <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (setup_step == 3'd2) begin
            row_rate   <= list_rate;
            row_number <= list_number;
        end
        if (setup_step == 3'd3) begin
            owned <= map_owned;
            owner <= map_owner;
        end
    end

    // lowest segment left and the end of its rectangle
    reg  [3:0]  find_start;
    reg  [3:0]  find_end;
    reg         find_end_hit;
    reg  [2:0]  find_rect;
    always @(*) begin : segment_find
        integer col;
        find_start = 4'd0;
        for (col = 14; col >= 0; col = col - 1)
            if (segments_left[col])
                find_start = col[3:0];
        find_rect = 3'd0;
        for (col = 0; col < 15; col = col + 1)
            if (find_start == col)
                find_rect = owner[3*col +: 3];
        find_end = 4'd14;
        find_end_hit = 1'b0;
        for (col = 0; col < 15; col = col + 1)
            if (end_mask[col] && col[3:0] >= find_start && !find_end_hit) begin
                find_end = col[3:0];
                find_end_hit = 1'b1;
            end
    end

    wire [11:0] find_limit = {1'b0, find_end, 7'd0} + 12'd128;
    wire [10:0] find_x_end = (find_limit > {1'b0, row_width}) ? row_width : find_limit[10:0];
    wire [10:0] find_x     = {find_start, 7'd0};
    wire [10:0] find_span  = find_x_end - find_x - 11'd1;
    wire [8:0]  seg_last_word = find_span[10:2];

    // GROUP STATE
    reg  [10:0]  remaining;
    reg          group_first;
    reg          group_second;
    reg          group_parity;
    reg  [119:0] pixel_window;
    reg  [2:0]   pixel_count;
    reg  [29:0]  last_pixel;
    reg          truncated;
    reg          slot_busy;

    // above words: queue of four, the head is the word that holds the pixel above-left
    reg  [479:0] above_queue;
    reg  [1:0]   above_head;
    reg  [2:0]   above_count;
    reg  [2:0]   above_flight;
    reg  [8:0]   read_index;
    reg  [8:0]   read_last;
    reg  [1:0]   above_offset;
    reg  [10:0]  above_left;
    reg  [3:0]   write_hold;

    wire [2:0]  group_size = (remaining >= 11'd3) ? 3'd3 : remaining[2:0];
    wire        group_last = remaining <= 11'd3;
    wire [2:0]  group_real;
    wire [2:0]  real_last = group_real - 3'd1;
    assign group_real = truncated ? ((pixel_count < group_size) ? pixel_count : group_size) : group_size;

    // pixels of the group, padding copies the last real pixel
    reg  [29:0] group_pixel [0:2];
    always @(*) begin : pad_pixels
        integer k;
        for (k = 0; k < 3; k = k + 1) begin
            if (k < group_real)
                group_pixel[k] = pixel_window[30*k +: 30];
            else if (group_real == 3'd0)
                group_pixel[k] = last_pixel;
            else
                group_pixel[k] = pixel_window[30*real_last[1:0] +: 30];
        end
    end

    // above pixels x-1 .. x+2, clamped to the segment
    wire [1:0]   word_second = above_head + 2'd1;
    wire [1:0]   above_tail  = above_head + above_count[1:0];
    wire [239:0] above_pair  = {above_queue[120*word_second +: 120], above_queue[120*above_head +: 120]};
    wire [10:0]  above_last  = above_left - 11'd1;
    reg  [2:0]   above_index [0:3];
    reg  [29:0]  above_pixel [0:3];
    always @(*) begin : above_select
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            if (group_first)
                above_index[k] = (k == 0) ? 3'd0 : k[2:0] - 3'd1;
            else
                above_index[k] = {1'b0, above_offset} + k[2:0];
            if ({8'b0, above_index[k]} > above_last)
                above_index[k] = above_last[2:0];
            above_pixel[k] = above_pair[30*above_index[k] +: 30];
        end
    end

    wire above_ready = !line_above ||
                       (above_count >= ((above_index[3][2]) ? 3'd2 : 3'd1));
    wire pixels_ready = truncated || (pixel_count >= group_size);

    wire emit_desc  = seg_state == SEG_DESC && !slot_busy && desc_room;
    wire emit_group = seg_state == SEG_RUN && !slot_busy && pixels_ready && above_ready;
    wire group_take = emit_group;
    wire [2:0] take_count = (pixel_count < group_size) ? pixel_count : group_size;

    // pair handling
    wire head_in_line  = head_valid && !line_head;
    wire collecting    = seg_state == SEG_DESC || seg_state == SEG_RUN;
    wire before_seg    = head_x < seg_start;
    wire inside_seg    = !before_seg && head_x < seg_end;
    wire [2:0] taken = group_take ? take_count : 3'd0;
    wire [2:0] count_after_take = pixel_count - taken;
    wire pop_skip      = head_in_line && (seg_state == SEG_NONE || (collecting && before_seg));
    wire pop_pixels    = head_in_line && collecting && inside_seg && count_after_take <= 3'd2;
    assign head_pop    = pop_skip || pop_pixels;

    wire head_last = (line_y == row_height[11:0] - 12'd1) && ({pair_x, 1'b0} == row_width - 11'd2);

    // the head is a new line while the segment still waits for pixels
    wire cut_short = line_head && seg_state == SEG_RUN && !pixels_ready;

    // line-above reads
    wire read_allowed = line_above && collecting && (read_index <= read_last) &&
                        (above_count + above_flight < 3'd4) &&
                        (!seg_first_of_line || read_index != 9'd0 || write_hold == 4'd0);
    assign read_request = read_allowed;
    assign read_word    = {seg_column, 5'd0} + read_index;

    wire above_pop = emit_group && !group_first && (above_offset == 2'd0 ? 1'b0 : 1'b1);

    always @(posedge clk) begin
        if (reset || flush) begin
            line_y        <= 12'd0;
            pair_x        <= 10'd0;
            sol_done      <= 1'b0;
            in_frame      <= 1'b0;
            seg_state     <= SEG_NONE;
            segments_left <= 15'b0;
            line_above    <= 1'b0;
            line_first    <= 1'b0;
            row_skip      <= 1'b0;
            seg_id        <= 2'd0;
            group_first   <= 1'b0;
            pixel_count   <= 3'd0;
            last_pixel    <= 30'b0;
            truncated     <= 1'b0;
            slot_busy     <= 1'b0;
            above_head    <= 2'd0;
            above_count   <= 3'd0;
            above_flight  <= 3'd0;
            read_index    <= 9'd0;
            write_hold    <= 4'd0;
        end else begin
            slot_busy <= emit_desc || emit_group;

            if (emit_group)
                write_hold <= 4'd8;
            else if (write_hold != 4'd0)
                write_hold <= write_hold - 4'd1;

            if (abandon_valid && abandon_row == line_y[11:6])
                row_skip <= 1'b1;

            // new line
            if (line_start) begin
                line_y        <= next_y;
                pair_x        <= 10'd0;
                sol_done      <= 1'b1;
                segments_left <= start_mask;
                line_above    <= next_y[5:0] != 6'd0;
                line_first    <= 1'b1;
                seg_state     <= SEG_FIND;
                if (head_sof)
                    in_frame <= 1'b1;
                if (next_y[5:0] == 6'd0)
                    row_skip <= 1'b0;
            end

            if (head_pop) begin
                pair_x   <= pair_x + 10'd1;
                sol_done <= 1'b0;
                if (head_last)
                    in_frame <= 1'b0;
            end

            if (cut_short)
                truncated <= 1'b1;

            // next segment
            if (seg_state == SEG_FIND) begin
                if (segments_left == 15'b0 || row_skip) begin
                    seg_state <= SEG_NONE;
                end else begin
                    seg_state     <= SEG_DESC;
                    segments_left <= segments_left & ~(15'd1 << find_start);
                    seg_id        <= seg_id + 2'd1;
                    line_first    <= 1'b0;
                    group_first   <= 1'b1;
                    pixel_count   <= 3'd0;
                    truncated     <= 1'b0;
                    above_head    <= 2'd0;
                    above_count   <= 3'd0;
                    read_index    <= 9'd0;
                end
            end

            if (emit_desc)
                seg_state <= SEG_RUN;

            if (group_take || pop_pixels)
                pixel_count <= count_after_take + (pop_pixels ? 3'd2 : 3'd0);
            // Kept with a reset, because a line cut short before its first pixel pads with this value.
            if (pop_pixels)
                last_pixel <= head_word[59:30];

            // issued group
            if (emit_group) begin
                group_first <= 1'b0;
                if (above_pop)
                    above_head <= above_head + 2'd1;
                if (group_last) begin
                    seg_state <= SEG_FIND;
                    truncated <= 1'b0;
                end
            end

            // above words
            if (read_allowed && read_accept)
                read_index <= read_index + 9'd1;
            above_flight <= above_flight + {2'b0, read_allowed && read_accept} - {2'b0, read_valid};
            if (emit_group && group_last)
                above_count <= 3'd0;
            else
                above_count <= above_count + {2'b0, read_valid} - {2'b0, above_pop};
        end
    end

    // Segment fields, the pixel window and the above words are used only while a segment is open.
    always @(posedge clk) begin : segment_data
        integer slot;
        if (seg_state == SEG_FIND && segments_left != 15'b0 && !row_skip) begin
            seg_column        <= find_start;
            seg_rect          <= find_rect;
            seg_start         <= find_x;
            seg_end           <= find_x_end;
            seg_width         <= find_x_end - find_x;
            seg_row_start     <= line_first && !line_above;
            seg_first_of_line <= line_first;
            remaining         <= find_x_end - find_x;
            group_second      <= 1'b0;
            group_parity      <= 1'b0;
            read_last         <= seg_last_word;
            above_offset      <= 2'd0;
            above_left        <= find_x_end - find_x;
        end

        if (group_take || pop_pixels)
            pixel_window <= ((pixel_window >> (30 * taken)) &
                             ~({60'b0, {60{1'b1}}} << (30 * count_after_take))) |
                            (pop_pixels ? ({60'b0, head_word[59:0]} << (30 * count_after_take)) : 120'b0);
        if (emit_group) begin
            remaining    <= remaining - 11'd3;
            group_second <= group_first;
            group_parity <= !group_parity;
            above_offset <= group_first ? 2'd2 : above_offset + 2'd3;
            if (above_pop)
                above_left <= above_left - 11'd4;
        end

        for (slot = 0; slot < 4; slot = slot + 1)
            if (read_valid && above_tail == slot)
                above_queue[120*slot +: 120] <= read_data;
    end

    // ITEM REGISTER
    always @(posedge clk) begin
        if (reset || flush) begin
            item_valid <= 1'b0;
            item_desc  <= 1'b0;
        end else begin
            item_valid <= emit_desc || emit_group;
            item_desc  <= emit_desc;
        end
    end

    always @(posedge clk) begin
        if (emit_group) begin
            item_pixels    <= {group_pixel[2], group_pixel[1], group_pixel[0]};
            item_above     <= {above_pixel[3], above_pixel[2], above_pixel[1], above_pixel[0]};
            item_has_above <= line_above;
            item_first     <= group_first;
            item_second    <= group_second;
            item_parity    <= group_parity;
            item_last      <= group_last;
            item_count     <= group_size[1:0];
            item_column    <= seg_column;
            item_segment   <= seg_id;
            item_rate      <= row_rate;
            item_hashes    <= issue_hashes;
        end
    end

    assign issue_group   = emit_group;
    assign issue_first   = group_first;
    assign issue_segment = seg_id;
    assign issue_hashes  = {pixel_hash(group_pixel[2]), pixel_hash(group_pixel[1]), pixel_hash(group_pixel[0])};

    assign desc_push = emit_desc;
    assign desc_info = {seg_row_start, line_y[11:6], seg_rect, line_y, seg_start, seg_width, row_rate, row_number};

    assign frame_active = in_frame;
    assign busy = seg_state != SEG_NONE || setup_step != 3'd0 || above_flight != 3'd0 || item_valid;

endmodule
