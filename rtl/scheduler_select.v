// Budgets, selection of the next coding list and its bit-rate fit.
module scheduler_select (
    input  wire         clk,
    input  wire         reset,
    input  wire         abort,
    input  wire         budget_start,
    input  wire         select_start,
    input  wire         next_clear,
    input  wire [15:0]  grant,
    input  wire [15:0]  line_period,
    input  wire [25:0]  frame_period,
    input  wire         frame_period_valid,
    input  wire [3:0]   columns,
    input  wire [6:0]   rows,
    input  wire [6:0]   last_lines,
    input  wire [7:0]   slot_valid,
    input  wire [207:0] slot_entries,
    output reg          list_clear,
    output reg          piece_valid,
    output reg  [25:0]  piece_entry,
    input  wire         piece_ready,
    input  wire         list_idle,
    output reg  [183:0] next_rects,
    output reg  [7:0]   next_rate,
    output reg  [7:0]   next_number,
    output reg  [15:0]  next_grant,
    output reg          done,
    output reg          pending,
    output reg          pending_rose,
    output reg  [3:0]   info_count,
    output reg  [15:0]  info_line_period,
    output reg  [25:0]  info_frame_period,
    output wire         busy
);

    localparam B_IDLE  = 2'd0;
    localparam B_LINE  = 2'd1;
    localparam B_FRAME = 2'd2;

    localparam S_IDLE       = 5'd0;
    localparam S_COPY       = 5'd1;
    localparam S_PICK       = 5'd2;
    localparam S_ROWS       = 5'd3;
    localparam S_SPAN       = 5'd4;
    localparam S_ISSUE      = 5'd5;
    localparam S_FIT_ROW    = 5'd6;
    localparam S_FIT_MUL    = 5'd7;
    localparam S_FIT_CHECK  = 5'd8;
    localparam S_FIT_LINES  = 5'd9;
    localparam S_FIT_SEGS   = 5'd10;
    localparam S_FIT_SUM    = 5'd11;
    localparam S_FRAME_A17  = 5'd12;
    localparam S_FRAME_MUL  = 5'd13;
    localparam S_FRAME_COST = 5'd14;
    localparam S_FRAME_CHECK= 5'd15;
    localparam S_DONE       = 5'd16;
    localparam S_SCAN       = 5'd17;
    localparam S_GUARD      = 5'd18;

    reg [1:0]  budget_state;
    reg [4:0]  state;

    // BUDGETS
    reg [15:0] sample_grant;
    reg [15:0] sample_line;
    reg [25:0] sample_frame;
    reg        sample_frame_valid;
    reg [25:0] budget_line;    // B_line
    reg [35:0] budget_frame;   // B_frame

    // SEQUENTIAL MULTIPLIER
    // Shift-and-add over a 16-bit multiplier, one bit a cycle.
    reg        mul_run;
    reg [4:0]  mul_count;
    reg [25:0] mul_cand;
    reg [42:0] mul_prod;

    wire [26:0] mul_sum  = mul_prod[42:16] + (mul_prod[0] ? {1'b0, mul_cand} : 27'd0);
    wire [42:0] mul_step = {1'b0, mul_sum, mul_prod[15:1]};

    // SOURCE COPY OF THE BUILDING LIST
    reg [7:0]   source_valid;
    reg [207:0] source_entries;
    reg [7:0]   visited;
    reg [3:0]   pick_age;

    // SCAN POSITION AND SCAN TILE
    // The first visit of each selection is a trial that pushes nothing. When
    // it admits something but not the scan tile, the second visit takes the
    // scan tile's rectangle first, from that tile on.
    reg [5:0]   scan_row;
    reg [4:0]   scan_col;
    reg [3:0]   scan_index;
    reg [25:0]  read_entry;    // slot read for the scan, one cycle behind its index
    reg         read_valid;
    reg [2:0]   read_slot;
    reg         read_done;     // the scan tile's slot is in read_entry
    reg         probe_found;
    reg         probe_wrap;
    reg [5:0]   probe_row;
    reg [4:0]   probe_col;
    reg [2:0]   probe_slot;
    reg         probe_hit;
    reg         trial;
    reg         guard;         // the scan tile's rectangle is read next

    // CANDIDATE
    reg [4:0] cand_c0, cand_c1;
    reg [5:0] cand_r0, cand_r1;
    reg [3:0] cand_age;
    reg [5:0] cand_width;
    reg       cand_split;      // spans both halves

    reg       issuing;
    reg [5:0] issue;           // row in the row scan, span width in the span scan

    // ADMITTED PIECE AND REMAINDER
    reg        admit_valid;
    reg [21:0] admit_rect;
    reg [1:0]  remainder_count;
    reg [21:0] remainder_0;
    reg [21:0] remainder_1;
    reg [3:0]  count;          // admitted rectangles
    reg        remainder_any;

    // ROW TILES AND SEGMENTS
    reg [5:0] tk_row;
    reg [5:0] tk_width;
    reg [1:0] tk_segments;
    always @(*) begin
        tk_row = issue;
        tk_width = 6'd0;
        tk_segments = 2'd0;
        if (state == S_ROWS) begin
            tk_width = cand_width;
            tk_segments = cand_split ? 2'd2 : 2'd1;
        end else if (state == S_SPAN) begin
            tk_row = cand_r0;
            tk_width = issue;
            tk_segments = ({1'b0, cand_c0} < {2'b0, columns} &&
                           {1'b0, cand_c0} + {1'b0, issue[4:0]} - 6'd1 >= {2'b0, columns}) ? 2'd2 : 2'd1;
        end
    end

    reg [5:0] entry_tiles    [0:7];
    reg [1:0] entry_segments [0:7];
    always @(*) begin : entry_sizes
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            entry_tiles[k] = 6'd0;
            entry_segments[k] = 2'd0;
            if (next_rects[23*k+22] && next_rects[23*k+11 -: 6] <= tk_row &&
                tk_row <= next_rects[23*k+5 -: 6]) begin
                entry_tiles[k] = {1'b0, next_rects[23*k+16 -: 5]} - {1'b0, next_rects[23*k+21 -: 5]} + 6'd1;
                entry_segments[k] = (next_rects[23*k+21 -: 5] < {1'b0, columns} &&
                                     next_rects[23*k+16 -: 5] >= {1'b0, columns}) ? 2'd2 : 2'd1;
            end
        end
    end

    wire [7:0] tiles_01 = {2'd0, entry_tiles[0]} + {2'd0, entry_tiles[1]};
    wire [7:0] tiles_23 = {2'd0, entry_tiles[2]} + {2'd0, entry_tiles[3]};
    wire [7:0] tiles_45 = {2'd0, entry_tiles[4]} + {2'd0, entry_tiles[5]};
    wire [7:0] tiles_67 = {2'd0, entry_tiles[6]} + {2'd0, entry_tiles[7]};
    wire [8:0] row_tiles = ({1'b0, tiles_01} + {1'b0, tiles_23}) + ({1'b0, tiles_45} + {1'b0, tiles_67})
                           + {3'd0, tk_width};

    wire [3:0] segments_01 = {2'd0, entry_segments[0]} + {2'd0, entry_segments[1]};
    wire [3:0] segments_23 = {2'd0, entry_segments[2]} + {2'd0, entry_segments[3]};
    wire [3:0] segments_45 = {2'd0, entry_segments[4]} + {2'd0, entry_segments[5]};
    wire [3:0] segments_67 = {2'd0, entry_segments[6]} + {2'd0, entry_segments[7]};
    wire [4:0] row_segments = ({1'b0, segments_01} + {1'b0, segments_23})
                              + ({1'b0, segments_45} + {1'b0, segments_67}) + {3'd0, tk_segments};

    reg       tk_valid;
    reg [5:0] tk_tag;
    reg [8:0] tk_tiles;
    reg [4:0] tk_segs;

    // Line cost at 128 is 64 * (17 T + 18 K), so it is compared with B_line / 64.
    wire [13:0] cost_units = {tk_tiles, 4'd0} + {5'd0, tk_tiles} + {5'd0, tk_segs, 4'd0}
                             + {8'd0, tk_segs, 1'b0};
    wire        row_fail = {6'd0, cost_units} > budget_line[25:6];

    // SPAN RESULT
    wire [5:0] span_fit = row_fail ? tk_tag - 6'd1 : tk_tag;
    wire [4:0] span_c1  = cand_c0 + span_fit[4:0] - 5'd1;
    wire [4:0] span_c0  = cand_c0 + span_fit[4:0];

    // FIT
    reg  [7:0]  rate;
    reg  [5:0]  fit_row;
    reg  [16:0] product;
    reg  [20:0] lines_tiles;     // sum of L_r * T_r
    reg  [12:0] lines_odd;       // sum of L_r over rows with odd T_r
    reg  [16:0] lines_segments;  // sum of L_r * K_r
    reg  [24:0] tiles_17;
    reg  [32:0] frame_cost;

    wire        fit_last = ({1'b0, fit_row} == rows - 7'd1);
    wire [6:0]  fit_lines = fit_last ? last_lines : 7'd64;
    wire [8:0]  small_a = (state == S_FIT_LINES) ? {4'd0, tk_segs} : tk_tiles;
    wire [7:0]  small_b = (state == S_FIT_MUL) ? rate : {1'b0, fit_lines};
    wire [16:0] small_product = small_a * small_b;

    wire [21:0] product_17 = {1'b0, product, 4'd0} + {5'd0, product};
    wire [21:0] row_cost = {1'b0, product_17[21:1]} + {7'd0, tk_segs, 10'd0} + {10'd0, tk_segs, 7'd0};
    wire        fit_fail = {4'd0, row_cost} > budget_line;

    wire        frame_fail = {3'd0, frame_cost} > budget_frame;
    wire [32:0] frame_odd = rate[0] ? {20'd0, lines_odd} : 33'd0;
    wire [32:0] frame_total = ((mul_prod[32:0] - frame_odd) >> 1) + {6'd0, lines_segments, 10'd0}
                              + {9'd0, lines_segments, 7'd0};

    // PICK ORDER
    reg [7:0] pick_match;
    always @(*) begin : pick_find
        integer k;
        for (k = 0; k < 8; k = k + 1)
            pick_match[k] = source_valid[k] && !visited[k] && source_entries[26*k+25 -: 4] == pick_age;
    end

    wire [7:0] pick_lowest = pick_match & (~pick_match + 8'd1);
    wire [7:0] probe_onehot = 8'd1 << probe_slot;
    wire [7:0] pick_first   = (state == S_SCAN) ? (8'd1 << scan_index[2:0]) & {8{!scan_index[3]}} :
                              (state == S_GUARD) ? probe_onehot : pick_lowest;

    reg [25:0] pick_entry;
    always @(*) begin : pick_select
        integer k;
        pick_entry = 26'd0;
        for (k = 0; k < 8; k = k + 1)
            if (pick_first[k])
                pick_entry = pick_entry | source_entries[26*k+25 -: 26];
    end

    // first tile of the read slot at or after the scan position, {wrap, row, column}
    wire [4:0] read_c0 = read_entry[21:17];
    wire [4:0] read_c1 = read_entry[16:12];
    wire [5:0] read_r0 = read_entry[11:6];
    wire [5:0] read_r1 = read_entry[5:0];
    reg  [11:0] read_key;
    always @(*) begin
        if (scan_row < read_r0)
            read_key = {1'b0, read_r0, read_c0};
        else if (scan_row <= read_r1 && scan_col <= read_c0)
            read_key = {1'b0, scan_row, read_c0};
        else if (scan_row <= read_r1 && scan_col <= read_c1)
            read_key = {1'b0, scan_row, scan_col};
        else if (scan_row < read_r1)
            read_key = {1'b0, scan_row + 6'd1, read_c0};
        else
            read_key = {1'b1, read_r0, read_c0};
    end

    wire read_better = read_valid &&
                       (!probe_found || read_key < {probe_wrap, probe_row, probe_col});

    wire probe_in_admit = admit_rect[21:17] <= probe_col && probe_col <= admit_rect[16:12] &&
                          admit_rect[11:6] <= probe_row && probe_row <= admit_rect[5:0];

    wire [4:0] probe_col_next = probe_col + 5'd1;
    wire       probe_row_end  = probe_col_next == {columns, 1'b0};
    wire       probe_last     = {1'b0, probe_row} == rows - 7'd1;

    wire [3:0] piece_age = (cand_age == 4'd15) ? 4'd15 : cand_age + 4'd1;
    wire       piece_free = !piece_valid || piece_ready;

    assign busy = (budget_state != B_IDLE) || (state != S_IDLE) || mul_run;

    // BUDGET SEQUENCE
    always @(posedge clk) begin
        if (reset) begin
            budget_state <= B_IDLE;
            sample_frame_valid <= 1'b0;
        end else if (abort) begin
            budget_state <= B_IDLE;
        end else begin
            case (budget_state)
                B_IDLE:
                    if (budget_start) begin
                        sample_grant <= grant;
                        sample_line <= {line_period[15:5], 5'd0};
                        sample_frame <= frame_period_valid ? {frame_period[25:10], 10'd0} : 26'd0;
                        sample_frame_valid <= frame_period_valid;
                        budget_state <= B_LINE;
                    end
                B_LINE:
                    if (!mul_run && mul_count == 5'd16) begin
                        budget_line <= mul_prod[31:6];
                        budget_state <= B_FRAME;
                    end
                default:
                    if (!mul_run && mul_count == 5'd16) begin
                        budget_frame <= mul_prod[41:6];
                        budget_state <= B_IDLE;
                    end
            endcase
        end
    end

    // MULTIPLIER CONTROL
    wire mul_start_line  = (budget_state == B_IDLE) && budget_start && !abort;
    wire mul_start_frame = (budget_state == B_LINE) && !mul_run && mul_count == 5'd16;
    wire mul_start_rate  = (state == S_FRAME_A17);

    always @(posedge clk) begin
        if (reset || abort) begin
            mul_run <= 1'b0;
            mul_count <= 5'd0;
        end else if (mul_start_line) begin
            mul_run <= 1'b1;
            mul_count <= 5'd0;
            mul_cand <= {10'd0, line_period[15:5], 5'd0};
            mul_prod <= {27'd0, grant};
        end else if (mul_start_frame) begin
            mul_run <= 1'b1;
            mul_count <= 5'd0;
            mul_cand <= sample_frame;
            mul_prod <= {27'd0, sample_grant};
        end else if (mul_start_rate) begin
            mul_run <= 1'b1;
            mul_count <= 5'd0;
            mul_cand <= {1'b0, tiles_17};
            mul_prod <= {35'd0, rate};
        end else if (mul_run) begin
            mul_prod <= mul_step;
            mul_count <= mul_count + 5'd1;
            if (mul_count == 5'd15)
                mul_run <= 1'b0;
        end else if (state == S_FRAME_CHECK && frame_fail && rate != 8'd128) begin
            mul_prod <= mul_prod - {18'd0, tiles_17};
        end else if (budget_state == B_IDLE && state == S_IDLE) begin
            mul_count <= 5'd0;
        end
    end

    // SELECTION AND FIT
    always @(posedge clk) begin : selection
        integer k;
        if (reset) begin
            state <= S_IDLE;
            list_clear <= 1'b0;
            piece_valid <= 1'b0;
            for (k = 0; k < 8; k = k + 1)
                next_rects[23*k+22] <= 1'b0;
            next_rate <= 8'd0;
            next_number <= 8'd0;
            next_grant <= 16'd0;
            done <= 1'b0;
            pending <= 1'b0;
            pending_rose <= 1'b0;
            info_count <= 4'd0;
            info_line_period <= 16'd0;
            info_frame_period <= 26'd0;
            source_valid <= 8'd0;
            visited <= 8'd0;
            pick_age <= 4'd0;
            scan_row <= 6'd0;
            scan_col <= 5'd0;
            trial <= 1'b0;
            guard <= 1'b0;
            issuing <= 1'b0;
            admit_valid <= 1'b0;
            remainder_count <= 2'd0;
            count <= 4'd0;
            remainder_any <= 1'b0;
            tk_valid <= 1'b0;
        end else if (abort) begin
            // A selection cut short leaves no list behind.
            if (state != S_IDLE || next_clear) begin
                for (k = 0; k < 8; k = k + 1)
                    next_rects[23*k+22] <= 1'b0;
                count <= 4'd0;
            end
            state <= S_IDLE;
            list_clear <= 1'b0;
            piece_valid <= 1'b0;
            done <= 1'b0;
            pending_rose <= 1'b0;
            tk_valid <= 1'b0;
            issuing <= 1'b0;
            scan_row <= 6'd0;
            scan_col <= 5'd0;
            trial <= 1'b0;
            guard <= 1'b0;
        end else begin
            list_clear <= 1'b0;
            done <= 1'b0;
            pending_rose <= 1'b0;
            if (piece_ready)
                piece_valid <= 1'b0;
            if (next_clear)
                for (k = 0; k < 8; k = k + 1)
                    next_rects[23*k+22] <= 1'b0;

            // stage one of the row scan, used by every state
            tk_tiles <= row_tiles;
            tk_segs <= row_segments;

            case (state)
                S_IDLE:
                    if (select_start) begin
                        source_valid <= slot_valid;
                        source_entries <= slot_entries;
                        list_clear <= 1'b1;
                        visited <= 8'd0;
                        pick_age <= 4'd15;
                        count <= 4'd0;
                        remainder_any <= 1'b0;
                        for (k = 0; k < 8; k = k + 1)
                            next_rects[23*k+22] <= 1'b0;
                        trial <= 1'b1;
                        guard <= 1'b0;
                        probe_found <= 1'b0;
                        probe_hit <= 1'b0;
                        state <= S_COPY;
                    end

                S_COPY: begin
                    scan_index <= 4'd0;
                    read_valid <= 1'b0;
                    state <= S_SCAN;
                end

                S_SCAN: begin
                    read_entry <= pick_entry;
                    read_valid <= !scan_index[3] && source_valid[scan_index[2:0]];
                    read_slot <= scan_index[2:0];
                    if (read_better) begin
                        probe_found <= 1'b1;
                        {probe_wrap, probe_row, probe_col} <= read_key;
                        probe_slot <= read_slot;
                    end
                    scan_index <= scan_index + 4'd1;
                    if (scan_index[3])
                        state <= S_PICK;
                end

                // rows above and columns left of the scan tile go to the remainder
                S_GUARD: begin
                    read_entry <= pick_entry;
                    read_done <= 1'b1;
                    if (read_done) begin
                        cand_age <= read_entry[25:22];
                        remainder_count <= {1'b0, read_r0 < probe_row} + {1'b0, read_c0 < probe_col};
                        if (read_r0 < probe_row) begin
                            remainder_0 <= {read_c0, read_c1, read_r0, probe_row - 6'd1};
                            remainder_1 <= {read_c0, probe_col - 5'd1, probe_row, read_r1};
                        end else begin
                            remainder_0 <= {read_c0, probe_col - 5'd1, probe_row, read_r1};
                        end
                        admit_valid <= 1'b0;
                        state <= S_ISSUE;
                    end
                end

                S_PICK: begin
                    if (guard) begin
                        guard <= 1'b0;
                        {cand_age, cand_c1, cand_r1} <= {read_entry[25:22], read_c1, read_r1};
                        cand_c0 <= probe_col;
                        cand_r0 <= probe_row;
                        cand_width <= {1'b0, read_c1} - {1'b0, probe_col} + 6'd1;
                        cand_split <= probe_col < {1'b0, columns} && read_c1 >= {1'b0, columns};
                        visited <= visited | probe_onehot;
                        issue <= probe_row;
                        issuing <= 1'b1;
                        tk_valid <= 1'b0;
                        state <= S_ROWS;
                    end else if (pick_match != 8'd0) begin
                        {cand_age, cand_c0, cand_c1, cand_r0, cand_r1} <= pick_entry;
                        cand_width <= {1'b0, pick_entry[16:12]} - {1'b0, pick_entry[21:17]} + 6'd1;
                        cand_split <= pick_entry[21:17] < {1'b0, columns} &&
                                      pick_entry[16:12] >= {1'b0, columns};
                        visited <= visited | pick_first;
                        issue <= pick_entry[11:6];
                        issuing <= 1'b1;
                        tk_valid <= 1'b0;
                        state <= S_ROWS;
                    end else if (pick_age == 4'd0 && trial) begin
                        trial <= 1'b0;
                        visited <= 8'd0;
                        pick_age <= 4'd15;
                        count <= 4'd0;
                        for (k = 0; k < 8; k = k + 1)
                            next_rects[23*k+22] <= 1'b0;
                        if (count != 4'd0 && !probe_hit) begin
                            guard <= 1'b1;
                            read_done <= 1'b0;
                            state <= S_GUARD;
                        end
                    end else if (pick_age == 4'd0) begin
                        if (count != 4'd0) begin
                            if (!probe_row_end) begin
                                scan_row <= probe_row;
                                scan_col <= probe_col_next;
                            end else begin
                                scan_col <= 5'd0;
                                scan_row <= probe_last ? 6'd0 : probe_row + 6'd1;
                            end
                        end
                        rate <= 8'd192;
                        fit_row <= 6'd0;
                        lines_tiles <= 21'd0;
                        lines_odd <= 13'd0;
                        lines_segments <= 17'd0;
                        issue <= 6'd0;
                        state <= S_FIT_ROW;
                    end else begin
                        pick_age <= pick_age - 4'd1;
                    end
                end

                S_ROWS: begin
                    tk_valid <= issuing;
                    tk_tag <= issue;
                    if (issuing) begin
                        if (issue == cand_r1)
                            issuing <= 1'b0;
                        issue <= issue + 6'd1;
                    end
                    if (tk_valid) begin
                        if (row_fail) begin
                            tk_valid <= 1'b0;
                            if (tk_tag == cand_r0) begin
                                issue <= 6'd1;
                                issuing <= 1'b1;
                                state <= S_SPAN;
                            end else begin
                                issuing <= 1'b0;
                                admit_valid <= 1'b1;
                                admit_rect <= {cand_c0, cand_c1, cand_r0, tk_tag - 6'd1};
                                remainder_count <= 2'd1;
                                remainder_0 <= {cand_c0, cand_c1, tk_tag, cand_r1};
                                state <= S_ISSUE;
                            end
                        end else if (tk_tag == cand_r1) begin
                            tk_valid <= 1'b0;
                            issuing <= 1'b0;
                            admit_valid <= 1'b1;
                            admit_rect <= {cand_c0, cand_c1, cand_r0, cand_r1};
                            remainder_count <= 2'd0;
                            state <= S_ISSUE;
                        end
                    end
                end

                S_SPAN: begin
                    tk_valid <= issuing;
                    tk_tag <= issue;
                    if (issuing) begin
                        if (issue == cand_width)
                            issuing <= 1'b0;
                        issue <= issue + 6'd1;
                    end
                    if (tk_valid && (row_fail || tk_tag == cand_width)) begin
                        tk_valid <= 1'b0;
                        issuing <= 1'b0;
                        if (span_fit == 6'd0) begin
                            admit_valid <= 1'b0;
                            remainder_count <= 2'd1;
                            remainder_0 <= {cand_c0, cand_c1, cand_r0, cand_r1};
                        end else begin
                            admit_valid <= 1'b1;
                            admit_rect <= {cand_c0, span_c1, cand_r0, cand_r0};
                            remainder_count <= (cand_r1 != cand_r0) ? 2'd2 : 2'd1;
                            remainder_0 <= {span_c0, cand_c1, cand_r0, cand_r0};
                            remainder_1 <= {cand_c0, cand_c1, cand_r0 + 6'd1, cand_r1};
                        end
                        state <= S_ISSUE;
                    end
                end

                S_ISSUE: begin
                    if (admit_valid) begin
                        admit_valid <= 1'b0;
                        for (k = 0; k < 8; k = k + 1)
                            if (count == k)
                                next_rects[23*k +: 23] <= {1'b1, admit_rect};
                        count <= count + 4'd1;
                        if (probe_in_admit)
                            probe_hit <= 1'b1;
                    end else if (remainder_count == 2'd0 || trial) begin
                        state <= S_PICK;
                    end else if (piece_free) begin
                        piece_valid <= 1'b1;
                        piece_entry <= {piece_age, remainder_0};
                        remainder_0 <= remainder_1;
                        remainder_count <= remainder_count - 2'd1;
                        remainder_any <= 1'b1;
                    end
                end

                S_FIT_ROW: begin
                    // stage one computes the row's tiles and segments
                    state <= S_FIT_MUL;
                end

                S_FIT_MUL: begin
                    product <= small_product;
                    state <= S_FIT_CHECK;
                end

                S_FIT_CHECK: begin
                    if (fit_fail && rate != 8'd128) begin
                        product <= product - {8'd0, tk_tiles};
                        rate <= rate - 8'd1;
                    end else begin
                        product <= small_product;
                        state <= S_FIT_LINES;
                    end
                end

                S_FIT_LINES: begin
                    lines_tiles <= lines_tiles + {4'd0, product};
                    lines_odd <= lines_odd + (tk_tiles[0] ? {6'd0, fit_lines} : 13'd0);
                    product <= small_product;
                    state <= S_FIT_SEGS;
                end

                S_FIT_SEGS: begin
                    lines_segments <= lines_segments + product;
                    state <= S_FIT_SUM;
                end

                S_FIT_SUM: begin
                    if (fit_last) begin
                        state <= sample_frame_valid ? S_FRAME_A17 : S_DONE;
                        tiles_17 <= {lines_tiles, 4'd0} + {4'd0, lines_tiles};
                    end else begin
                        fit_row <= fit_row + 6'd1;
                        issue <= fit_row + 6'd1;
                        state <= S_FIT_ROW;
                    end
                end

                S_FRAME_A17:
                    state <= S_FRAME_MUL;

                S_FRAME_MUL:
                    if (!mul_run)
                        state <= S_FRAME_COST;

                S_FRAME_COST: begin
                    frame_cost <= frame_total;
                    state <= S_FRAME_CHECK;
                end

                S_FRAME_CHECK: begin
                    if (frame_fail && rate != 8'd128) begin
                        rate <= rate - 8'd1;
                        state <= S_FRAME_COST;
                    end else begin
                        state <= S_DONE;
                    end
                end

                default: begin
                    if (!piece_valid && list_idle) begin
                        next_rate <= (count != 4'd0) ? rate : 8'd0;
                        next_grant <= sample_grant;
                        if (count != 4'd0)
                            next_number <= next_number + 8'd1;
                        info_count <= count;
                        info_line_period <= sample_line;
                        info_frame_period <= sample_frame;
                        pending <= (count != 4'd0) || remainder_any;
                        pending_rose <= !pending && ((count != 4'd0) || remainder_any);
                        done <= 1'b1;
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
