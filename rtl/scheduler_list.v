// Building list of the scheduler: nine slots with insertion, merge and absorption.
module scheduler_list (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,
    input  wire         insert_valid,
    input  wire [25:0]  insert_entry,     // {age, c0, c1, r0, r1}
    output wire         insert_ready,
    output wire         idle,
    output wire [7:0]   slot_valid,
    output wire [207:0] slot_entries      // slot s in bits 26s+25 .. 26s
);

    localparam S_IDLE   = 2'd0;
    localparam S_MERGE  = 2'd1;
    localparam S_APPLY  = 2'd2;
    localparam S_ABSORB = 2'd3;

    // SLOTS
    reg       valid [0:15];   // entries 9 to 15 stay empty
    reg [4:0] c0    [0:15];
    reg [4:0] c1    [0:15];
    reg [5:0] r0    [0:15];
    reg [5:0] r1    [0:15];
    reg [3:0] age   [0:15];

    reg [1:0] state;
    reg [3:0] target;

    wire [3:0] x_age = insert_entry[25:22];
    wire [4:0] x_c0  = insert_entry[21:17];
    wire [4:0] x_c1  = insert_entry[16:12];
    wire [5:0] x_r0  = insert_entry[11:6];
    wire [5:0] x_r1  = insert_entry[5:0];

    assign insert_ready = (state == S_IDLE) && !clear;
    assign idle = (state == S_IDLE);

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_out
            assign slot_valid[g] = valid[g];
            assign slot_entries[26*g+25:26*g] = {age[g], c0[g], c1[g], r0[g], r1[g]};
        end
    endgenerate

    // EXTENSION AND FREE SLOT
    reg [7:0] extend_hit;
    reg [7:0] free_slot;
    integer s;
    always @(*) begin
        for (s = 0; s < 8; s = s + 1) begin
            extend_hit[s] = valid[s] && (x_r0 == x_r1) && (x_r0 != 6'd0) &&
                            (r1[s] == x_r0 - 6'd1) && (c0[s] == x_c0) && (c1[s] == x_c1);
            free_slot[s] = !valid[s];
        end
    end

    wire [7:0] extend_first = extend_hit & (~extend_hit + 8'd1);
    wire [7:0] free_first   = free_slot & (~free_slot + 8'd1);

    reg [3:0] free_index;
    always @(*) begin
        free_index = 4'd0;
        for (s = 7; s >= 0; s = s - 1)
            if (free_slot[s])
                free_index = s[3:0];
    end

    // MERGE PAIR SCAN
    // Three stages: the pair's sizes, the three areas, then the compare with
    // the best pair so far. Pairs leave stage one in the order of the spec.
    reg [3:0] pair_i;
    reg [3:0] pair_j;
    reg       pair_issue;

    reg        size_valid;
    reg [3:0]  size_i;
    reg [3:0]  size_j;
    reg [5:0]  width_a, width_b, width_box;
    reg [6:0]  height_a, height_b, height_box;

    reg        area_valid;
    reg [3:0]  area_i;
    reg [3:0]  area_j;
    reg [11:0] area_a, area_b, area_box;

    reg        best_valid;
    reg [3:0]  best_i;
    reg [3:0]  best_j;
    reg signed [13:0] best_added;

    wire [4:0] pair_a_c0 = c0[pair_i];
    wire [4:0] pair_a_c1 = c1[pair_i];
    wire [5:0] pair_a_r0 = r0[pair_i];
    wire [5:0] pair_a_r1 = r1[pair_i];
    wire [4:0] pair_b_c0 = c0[pair_j];
    wire [4:0] pair_b_c1 = c1[pair_j];
    wire [5:0] pair_b_r0 = r0[pair_j];
    wire [5:0] pair_b_r1 = r1[pair_j];

    wire [4:0] box_c0 = (pair_a_c0 < pair_b_c0) ? pair_a_c0 : pair_b_c0;
    wire [4:0] box_c1 = (pair_a_c1 > pair_b_c1) ? pair_a_c1 : pair_b_c1;
    wire [5:0] box_r0 = (pair_a_r0 < pair_b_r0) ? pair_a_r0 : pair_b_r0;
    wire [5:0] box_r1 = (pair_a_r1 > pair_b_r1) ? pair_a_r1 : pair_b_r1;

    wire signed [13:0] added = $signed({2'b0, area_box}) - $signed({2'b0, area_a})
                               - $signed({2'b0, area_b});

    // MERGE RESULT
    wire [4:0] merge_c0  = (c0[best_i] < c0[best_j]) ? c0[best_i] : c0[best_j];
    wire [4:0] merge_c1  = (c1[best_i] > c1[best_j]) ? c1[best_i] : c1[best_j];
    wire [5:0] merge_r0  = (r0[best_i] < r0[best_j]) ? r0[best_i] : r0[best_j];
    wire [5:0] merge_r1  = (r1[best_i] > r1[best_j]) ? r1[best_i] : r1[best_j];
    wire [3:0] merge_age = (age[best_i] > age[best_j]) ? age[best_i] : age[best_j];

    // ABSORPTION
    wire [4:0] t_c0  = c0[target];
    wire [4:0] t_c1  = c1[target];
    wire [5:0] t_r0  = r0[target];
    wire [5:0] t_r1  = r1[target];
    wire [3:0] t_age = age[target];

    reg [7:0] overlap_hit;
    always @(*) begin
        for (s = 0; s < 8; s = s + 1)
            overlap_hit[s] = valid[s] && (target != s[3:0]) &&
                             (c0[s] <= t_c1) && (t_c0 <= c1[s]) &&
                             (r0[s] <= t_r1) && (t_r0 <= r1[s]);
    end

    wire [7:0] overlap_first = overlap_hit & (~overlap_hit + 8'd1);

    reg [4:0] k_c0, k_c1;
    reg [5:0] k_r0, k_r1;
    reg [3:0] k_age;
    always @(*) begin
        k_c0 = 5'd0;
        k_c1 = 5'd0;
        k_r0 = 6'd0;
        k_r1 = 6'd0;
        k_age = 4'd0;
        for (s = 0; s < 8; s = s + 1)
            if (overlap_first[s]) begin
                k_c0 = k_c0 | c0[s];
                k_c1 = k_c1 | c1[s];
                k_r0 = k_r0 | r0[s];
                k_r1 = k_r1 | r1[s];
                k_age = k_age | age[s];
            end
    end

    // STATE
    always @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            target <= 4'd0;
            pair_i <= 4'd0;
            pair_j <= 4'd1;
            pair_issue <= 1'b0;
            size_valid <= 1'b0;
            size_i <= 4'd0;
            size_j <= 4'd0;
            width_a <= 6'd0;
            width_b <= 6'd0;
            width_box <= 6'd0;
            height_a <= 7'd0;
            height_b <= 7'd0;
            height_box <= 7'd0;
            area_valid <= 1'b0;
            area_i <= 4'd0;
            area_j <= 4'd0;
            area_a <= 12'd0;
            area_b <= 12'd0;
            area_box <= 12'd0;
            best_valid <= 1'b0;
            best_i <= 4'd0;
            best_j <= 4'd0;
            best_added <= 14'sd0;
            for (s = 0; s < 16; s = s + 1) begin
                valid[s] <= 1'b0;
                c0[s] <= 5'd0;
                c1[s] <= 5'd0;
                r0[s] <= 6'd0;
                r1[s] <= 6'd0;
                age[s] <= 4'd0;
            end
        end else if (clear) begin
            state <= S_IDLE;
            pair_issue <= 1'b0;
            size_valid <= 1'b0;
            area_valid <= 1'b0;
            for (s = 0; s < 9; s = s + 1)
                valid[s] <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (insert_valid) begin
                        if (|extend_hit) begin
                            for (s = 0; s < 8; s = s + 1)
                                if (extend_first[s]) begin
                                    r1[s] <= x_r0;
                                    if (x_age > age[s])
                                        age[s] <= x_age;
                                end
                        end else if (|free_slot) begin
                            for (s = 0; s < 8; s = s + 1)
                                if (free_first[s]) begin
                                    valid[s] <= 1'b1;
                                    {age[s], c0[s], c1[s], r0[s], r1[s]} <= insert_entry;
                                end
                            target <= free_index;
                            state <= S_ABSORB;
                        end else begin
                            valid[8] <= 1'b1;
                            {age[8], c0[8], c1[8], r0[8], r1[8]} <= insert_entry;
                            pair_i <= 4'd0;
                            pair_j <= 4'd1;
                            pair_issue <= 1'b1;
                            best_valid <= 1'b0;
                            state <= S_MERGE;
                        end
                    end
                end

                S_MERGE: begin
                    size_valid <= pair_issue;
                    size_i <= pair_i;
                    size_j <= pair_j;
                    width_a <= {1'b0, pair_a_c1} - {1'b0, pair_a_c0} + 6'd1;
                    width_b <= {1'b0, pair_b_c1} - {1'b0, pair_b_c0} + 6'd1;
                    width_box <= {1'b0, box_c1} - {1'b0, box_c0} + 6'd1;
                    height_a <= {1'b0, pair_a_r1} - {1'b0, pair_a_r0} + 7'd1;
                    height_b <= {1'b0, pair_b_r1} - {1'b0, pair_b_r0} + 7'd1;
                    height_box <= {1'b0, box_r1} - {1'b0, box_r0} + 7'd1;
                    if (pair_issue) begin
                        if (pair_j == 4'd8) begin
                            pair_issue <= (pair_i != 4'd7);
                            pair_i <= (pair_i == 4'd7) ? 4'd0 : pair_i + 4'd1;
                            pair_j <= (pair_i == 4'd7) ? 4'd1 : pair_i + 4'd2;
                        end else begin
                            pair_j <= pair_j + 4'd1;
                        end
                    end

                    area_valid <= size_valid;
                    area_i <= size_i;
                    area_j <= size_j;
                    area_a <= width_a * height_a;
                    area_b <= width_b * height_b;
                    area_box <= width_box * height_box;

                    // A later pair wins only with a strictly smaller added area.
                    if (area_valid && (!best_valid || added < best_added)) begin
                        best_valid <= 1'b1;
                        best_added <= added;
                        best_i <= area_i;
                        best_j <= area_j;
                    end

                    if (!pair_issue && !size_valid && !area_valid)
                        state <= S_APPLY;
                end

                S_APPLY: begin
                    for (s = 0; s < 8; s = s + 1) begin
                        if (best_i == s[3:0])
                            {age[s], c0[s], c1[s], r0[s], r1[s]} <=
                                {merge_age, merge_c0, merge_c1, merge_r0, merge_r1};
                        else if (best_j == s[3:0])
                            {age[s], c0[s], c1[s], r0[s], r1[s]} <= {age[8], c0[8], c1[8], r0[8], r1[8]};
                    end
                    valid[8] <= 1'b0;
                    target <= best_i;
                    state <= S_ABSORB;
                end

                S_ABSORB: begin
                    if (|overlap_hit) begin
                        for (s = 0; s < 8; s = s + 1) begin
                            if (target == s[3:0]) begin
                                c0[s] <= (k_c0 < t_c0) ? k_c0 : t_c0;
                                c1[s] <= (k_c1 > t_c1) ? k_c1 : t_c1;
                                r0[s] <= (k_r0 < t_r0) ? k_r0 : t_r0;
                                r1[s] <= (k_r1 > t_r1) ? k_r1 : t_r1;
                                age[s] <= (k_age > t_age) ? k_age : t_age;
                            end
                            if (overlap_first[s])
                                valid[s] <= 1'b0;
                        end
                    end else begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
