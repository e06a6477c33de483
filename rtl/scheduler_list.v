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
    reg       valid [0:8];
    reg [4:0] c0    [0:8];
    reg [4:0] c1    [0:8];
    reg [5:0] r0    [0:8];
    reg [5:0] r1    [0:8];
    reg [3:0] age   [0:8];

    reg [1:0] state;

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

    // OVERLAP PORTS
    // Two probes compare one rectangle each with slots 0 to 7. While the list
    // is idle, probe 0 holds the new rectangle and probe 1 holds it with its
    // bounds swapped, which turns the overlap test into a containment test.
    // During absorption they hold the two slots that may still overlap others
    // (a merge leaves the box and the rectangle moved out of slot 8).
    reg       dirty_1_valid;
    reg [2:0] dirty_0;
    reg [2:0] dirty_1;

    wire [21:0] probe_0 = idle ? insert_entry[21:0]
                               : {c0[dirty_0], c1[dirty_0], r0[dirty_0], r1[dirty_0]};
    wire [21:0] probe_1 = idle ? {x_c1, x_c0, x_r1, x_r0}
                               : {c0[dirty_1], c1[dirty_1], r0[dirty_1], r1[dirty_1]};

    reg [7:0] hit_0;
    reg [7:0] hit_1;
    always @(*) begin : probe_hits
        integer s;
        for (s = 0; s < 8; s = s + 1) begin
            hit_0[s] = valid[s] && (idle || dirty_0 != s[2:0]) &&
                       c0[s] <= probe_0[16:12] && probe_0[21:17] <= c1[s] &&
                       r0[s] <= probe_0[5:0] && probe_0[11:6] <= r1[s];
            hit_1[s] = valid[s] && (idle || (dirty_1_valid && dirty_1 != s[2:0])) &&
                       c0[s] <= probe_1[16:12] && probe_1[21:17] <= c1[s] &&
                       r0[s] <= probe_1[5:0] && probe_1[11:6] <= r1[s];
        end
    end

    wire [7:0] hit_0_first = hit_0 & (~hit_0 + 8'd1);
    wire [7:0] hit_1_first = hit_1 & (~hit_1 + 8'd1);

    reg [2:0]  hit_0_index, hit_1_index;
    reg [25:0] hit_0_entry, hit_1_entry;
    always @(*) begin : first_hits
        integer s;
        hit_0_index = 3'd0;
        hit_1_index = 3'd0;
        hit_0_entry = 26'd0;
        hit_1_entry = 26'd0;
        for (s = 0; s < 8; s = s + 1) begin
            if (hit_0_first[s]) begin
                hit_0_index = hit_0_index | s[2:0];
                hit_0_entry = hit_0_entry | {age[s], c0[s], c1[s], r0[s], r1[s]};
            end
            if (hit_1_first[s]) begin
                hit_1_index = hit_1_index | s[2:0];
                hit_1_entry = hit_1_entry | {age[s], c0[s], c1[s], r0[s], r1[s]};
            end
        end
    end

    // EXTENSION, CONTAINMENT AND FREE SLOT
    reg [7:0] extend_hit;
    reg [7:0] free_slot;
    always @(*) begin : extend_slots
        integer s;
        for (s = 0; s < 8; s = s + 1) begin
            extend_hit[s] = valid[s] && (x_r0 == x_r1) && (x_r0 != 6'd0) &&
                            (r1[s] == x_r0 - 6'd1) && (c0[s] == x_c0) && (c1[s] == x_c1);
            free_slot[s] = !valid[s];
        end
    end

    wire [7:0] extend_first = extend_hit & (~extend_hit + 8'd1);
    wire [7:0] free_first   = free_slot & (~free_slot + 8'd1);

    reg [2:0] extend_index, free_index;
    always @(*) begin : extend_first_slot
        integer s;
        extend_index = 3'd0;
        free_index = 3'd0;
        for (s = 0; s < 8; s = s + 1) begin
            if (extend_first[s])
                extend_index = extend_index | s[2:0];
            if (free_first[s])
                free_index = free_index | s[2:0];
        end
    end

    // A rectangle that lies inside one slot of the disjoint list, and would
    // not land in a free slot below it, ends with that slot unchanged but for
    // its age, so the merge and absorption are skipped.
    wire contained = (hit_1 != 8'd0) && (free_slot == 8'd0 || hit_1_first < free_first);

    // MERGE PAIR SCAN
    // One pair a cycle in the order of the specification, in three stages:
    // sizes, areas, then the compare with the best pair so far.
    reg [3:0] pair_i;
    reg [3:0] pair_j;
    reg       pair_issue;

    reg        best_ready;
    reg [3:0]  best_i;
    reg [3:0]  best_j;
    reg signed [13:0] best_added;

    // the apply step reads the best pair through the scan's own multiplexers
    wire [3:0] scan_i = (state == S_APPLY) ? best_i : pair_i;
    wire [3:0] scan_j = (state == S_APPLY) ? best_j : pair_j;

    // The scan indices run one past slot 8 after the last pair, so the reads
    // are decoded against the nine slots and give zero beyond them.
    reg [21:0] rect_i;
    reg [21:0] rect_j;
    reg [3:0]  age_i;
    reg [3:0]  age_j;
    always @(*) begin : pair_read
        integer s;
        rect_i = 22'd0;
        rect_j = 22'd0;
        age_i  = 4'd0;
        age_j  = 4'd0;
        for (s = 0; s < 9; s = s + 1) begin
            if (scan_i == s)
                rect_i = {c0[s], c1[s], r0[s], r1[s]};
            if (scan_j == s)
                rect_j = {c0[s], c1[s], r0[s], r1[s]};
            if (best_i == s)
                age_i = age[s];
            if (best_j == s)
                age_j = age[s];
        end
    end

    function [21:0] bounding_box(input [21:0] a, input [21:0] b);
        bounding_box = {(a[21:17] < b[21:17]) ? a[21:17] : b[21:17],
                        (a[16:12] > b[16:12]) ? a[16:12] : b[16:12],
                        (a[11:6] < b[11:6]) ? a[11:6] : b[11:6],
                        (a[5:0] > b[5:0]) ? a[5:0] : b[5:0]};
    endfunction

    function [12:0] size_of(input [21:0] r);
        size_of = {{1'b0, r[16:12]} - {1'b0, r[21:17]} + 6'd1,
                   {1'b0, r[5:0]} - {1'b0, r[11:6]} + 7'd1};
    endfunction

    wire [21:0] box = bounding_box(rect_i, rect_j);

    reg        size_valid;
    reg [7:0]  size_pair;
    reg [12:0] size_i, size_j, size_box;   // {width, height}

    reg        area_valid;
    reg [7:0]  area_pair;
    reg [10:0] area_i, area_j, area_box;

    wire signed [13:0] added = $signed({3'b0, area_box}) - $signed({3'b0, area_i})
                               - $signed({3'b0, area_j});

    wire [3:0] merge_age = (age_i > age_j) ? age_i : age_j;

    // ABSORPTION PAIR
    // The first overlapping pair in list order involves a probed slot and the
    // lowest slot that overlaps it, and goes into the lower of the two.
    wire [2:0] pair_0_low  = (hit_0_index < dirty_0) ? hit_0_index : dirty_0;
    wire [2:0] pair_0_high = (hit_0_index < dirty_0) ? dirty_0 : hit_0_index;
    wire [2:0] pair_1_low  = (hit_1_index < dirty_1) ? hit_1_index : dirty_1;
    wire [2:0] pair_1_high = (hit_1_index < dirty_1) ? dirty_1 : hit_1_index;

    wire take_1 = (hit_1 != 8'd0) &&
                  (hit_0 == 8'd0 || {pair_1_low, pair_1_high} < {pair_0_low, pair_0_high});

    wire [2:0]  absorb_low    = take_1 ? pair_1_low : pair_0_low;
    wire [2:0]  absorb_high   = take_1 ? pair_1_high : pair_0_high;
    wire [2:0]  absorb_other  = take_1 ? dirty_0 : dirty_1;
    wire        other_valid   = take_1 || dirty_1_valid;
    wire [21:0] absorb_probe  = take_1 ? probe_1 : probe_0;
    wire [25:0] absorb_hit    = take_1 ? hit_1_entry : hit_0_entry;
    wire [3:0]  absorb_probe_age = take_1 ? age[dirty_1] : age[dirty_0];
    wire [21:0] absorb_box    = bounding_box(absorb_probe, absorb_hit[21:0]);
    wire [3:0]  absorb_age    = (absorb_hit[25:22] > absorb_probe_age) ? absorb_hit[25:22]
                                                                       : absorb_probe_age;

    // CONTROL
    always @(posedge clk) begin : list_update
        integer s;
        if (reset) begin
            state <= S_IDLE;
            dirty_1_valid <= 1'b0;
            best_ready <= 1'b0;
            pair_issue <= 1'b0;
            size_valid <= 1'b0;
            area_valid <= 1'b0;
            for (s = 0; s < 9; s = s + 1)
                valid[s] <= 1'b0;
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
                        if (extend_hit != 8'd0) begin
                            for (s = 0; s < 8; s = s + 1)
                                if (extend_first[s]) begin
                                    r1[s] <= x_r0;
                                    if (x_age > age[s])
                                        age[s] <= x_age;
                                end
                            dirty_0 <= extend_index;
                            dirty_1_valid <= 1'b0;
                            if (hit_0 != 8'd0)
                                state <= S_ABSORB;
                        end else if (contained) begin
                            for (s = 0; s < 8; s = s + 1)
                                if (hit_1_first[s] && x_age > age[s])
                                    age[s] <= x_age;
                        end else if (free_slot != 8'd0) begin
                            for (s = 0; s < 8; s = s + 1)
                                if (free_first[s]) begin
                                    valid[s] <= 1'b1;
                                    {age[s], c0[s], c1[s], r0[s], r1[s]} <= insert_entry;
                                end
                            dirty_0 <= free_index;
                            dirty_1_valid <= 1'b0;
                            if (hit_0 != 8'd0)
                                state <= S_ABSORB;
                        end else begin
                            valid[8] <= 1'b1;
                            {age[8], c0[8], c1[8], r0[8], r1[8]} <= insert_entry;
                            pair_i <= 4'd0;
                            pair_j <= 4'd1;
                            pair_issue <= 1'b1;
                            best_ready <= 1'b0;
                            state <= S_MERGE;
                        end
                    end
                end

                S_MERGE: begin
                    if (pair_issue) begin
                        if (pair_j == 4'd8) begin
                            pair_issue <= (pair_i != 4'd7);
                            pair_i <= pair_i + 4'd1;
                            pair_j <= pair_i + 4'd2;
                        end else begin
                            pair_j <= pair_j + 4'd1;
                        end
                    end

                    size_valid <= pair_issue;
                    size_pair <= {pair_i, pair_j};
                    size_i <= size_of(rect_i);
                    size_j <= size_of(rect_j);
                    size_box <= size_of(box);

                    area_valid <= size_valid;
                    area_pair <= size_pair;
                    area_i <= size_i[12:7] * size_i[6:0];
                    area_j <= size_j[12:7] * size_j[6:0];
                    area_box <= size_box[12:7] * size_box[6:0];

                    // a later pair wins only with a strictly smaller added area
                    if (area_valid && (!best_ready || added < best_added)) begin
                        best_ready <= 1'b1;
                        best_added <= added;
                        best_i <= area_pair[7:4];
                        best_j <= area_pair[3:0];
                    end

                    if (!pair_issue && !size_valid && !area_valid)
                        state <= S_APPLY;
                end

                S_APPLY: begin
                    for (s = 0; s < 8; s = s + 1) begin
                        if (best_i == s[3:0])
                            {age[s], c0[s], c1[s], r0[s], r1[s]} <= {merge_age, box};
                        else if (best_j == s[3:0])
                            {age[s], c0[s], c1[s], r0[s], r1[s]} <= {age[8], c0[8], c1[8], r0[8], r1[8]};
                    end
                    valid[8] <= 1'b0;
                    dirty_0 <= best_i[2:0];
                    dirty_1 <= best_j[2:0];
                    dirty_1_valid <= (best_j != 4'd8);
                    state <= S_ABSORB;
                end

                default: begin
                    if (hit_0 != 8'd0 || hit_1 != 8'd0) begin
                        for (s = 0; s < 8; s = s + 1) begin
                            if (absorb_low == s[2:0])
                                {age[s], c0[s], c1[s], r0[s], r1[s]} <= {absorb_age, absorb_box};
                            if (absorb_high == s[2:0])
                                valid[s] <= 1'b0;
                        end
                        dirty_0 <= absorb_low;
                        dirty_1 <= absorb_other;
                        dirty_1_valid <= other_valid && absorb_other != absorb_low &&
                                         absorb_other != absorb_high;
                    end else begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
