// Runs of the reported tile rows and the redo of abandoned rows, fed to the building list.
module scheduler_rows (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,
    input  wire         frame_start,
    input  wire         record_clear,
    input  wire         row_accept,
    input  wire [5:0]   row_index,
    input  wire [29:0]  row_mask,
    input  wire         abandon_accept_0,
    input  wire [5:0]   abandon_row_0,
    input  wire         abandon_accept_1,
    input  wire [5:0]   abandon_row_1,
    input  wire         redo_start,
    input  wire [183:0] active_rects,
    input  wire [3:0]   columns,
    output reg          piece_valid,
    output reg  [25:0]  piece_entry,       // {age, c0, c1, r0, r1}
    input  wire         piece_ready,
    output wire         idle
);

    // PIECE HAND-OFF
    wire piece_free = !piece_valid || piece_ready;

    // RUN EXTRACTION
    reg  [29:0] work_mask;
    reg  [5:0]  work_row;

    wire [29:0] below_run = work_mask | (work_mask - 30'd1);
    wire [30:0] run_end_search = {1'b1, ~below_run};

    reg [4:0] run_c0;
    reg [4:0] run_after;
    always @(*) begin : run_find
        integer k;
        run_c0 = 5'd0;
        for (k = 29; k >= 0; k = k - 1)
            if (work_mask[k])
                run_c0 = k[4:0];
        run_after = 5'd0;
        for (k = 30; k >= 0; k = k - 1)
            if (run_end_search[k])
                run_after = k[4:0];
    end

    wire [4:0] run_c1 = run_after - 5'd1;

    // A row of a late frame may be reported while the redo runs; its runs
    // then go first and the redo waits.
    wire runs_idle = !row_accept && work_mask == 30'd0;

    // ABANDONED ROWS
    reg [127:0] abandoned;   // bit 2r+h

    // REDO
    reg       redo_active;
    reg [6:0] redo_slot;     // {row, half}
    reg [7:0] redo_done;

    wire [5:0] redo_row  = redo_slot[6:1];
    wire       redo_half = redo_slot[0];
    wire       redo_row_abandoned = abandoned[redo_slot];

    wire [4:0] half_lo = redo_half ? {1'b0, columns} : 5'd0;
    wire [4:0] half_hi = redo_half ? {columns, 1'b0} - 5'd1 : {1'b0, columns} - 5'd1;

    reg [7:0] redo_match;
    always @(*) begin : redo_find
        integer k;
        for (k = 0; k < 8; k = k + 1)
            redo_match[k] = active_rects[23*k+22] && redo_row_abandoned && !redo_done[k] &&
                            (active_rects[23*k+11 -: 6] <= redo_row) &&
                            (redo_row <= active_rects[23*k+5 -: 6]) &&
                            (active_rects[23*k+21 -: 5] <= half_hi) &&
                            (half_lo <= active_rects[23*k+16 -: 5]);
    end

    wire [7:0] redo_first = redo_match & (~redo_match + 8'd1);
    wire       redo_last  = (redo_match & ~redo_first) == 8'd0;

    reg [4:0] match_c0;
    reg [4:0] match_c1;
    always @(*) begin : match_find
        integer k;
        match_c0 = 5'd0;
        match_c1 = 5'd0;
        for (k = 0; k < 8; k = k + 1)
            if (redo_first[k]) begin
                match_c0 = match_c0 | active_rects[23*k+21 -: 5];
                match_c1 = match_c1 | active_rects[23*k+16 -: 5];
            end
    end

    wire [4:0] redo_c0 = (match_c0 < half_lo) ? half_lo : match_c0;
    wire [4:0] redo_c1 = (match_c1 > half_hi) ? half_hi : match_c1;

    // The record is kept through a late frame start for the redo that is
    // still to come, and cleared once that redo has read it. A redo only
    // follows a frame start, so the bits need neither the reset nor the clear.
    wire redo_end = redo_active && redo_slot == 7'd127 && (redo_match == 8'd0 || (runs_idle && piece_free && redo_last));

    always @(posedge clk) begin
        if (record_clear || redo_end)
            abandoned <= 128'd0;
        else begin
            if (abandon_accept_0)
                abandoned[{abandon_row_0, 1'b0}] <= 1'b1;
            if (abandon_accept_1)
                abandoned[{abandon_row_1, 1'b1}] <= 1'b1;
        end
    end

    assign idle = !piece_valid && (work_mask == 30'd0) && !redo_active;

    always @(posedge clk) begin
        if (reset) begin
            piece_valid <= 1'b0;
            work_mask <= 30'd0;
            redo_active <= 1'b0;
            redo_slot <= 7'd0;
            redo_done <= 8'd0;
        end else if (clear) begin
            piece_valid <= 1'b0;
            work_mask <= 30'd0;
            redo_active <= 1'b0;
        end else begin
            if (piece_ready)
                piece_valid <= 1'b0;

            // Row reports are at least 64 lines apart, far longer than the runs
            // of one row take, so a new report never finds work left.
            if (row_accept) begin
                work_mask <= row_mask;
                work_row <= row_index;
            end else if (work_mask != 30'd0 && piece_free) begin
                piece_valid <= 1'b1;
                piece_entry <= {4'd0, run_c0, run_c1, work_row, work_row};
                work_mask <= work_mask & (below_run + 30'd1);
            end

            if (redo_start) begin
                redo_active <= 1'b1;
                redo_slot <= 7'd0;
                redo_done <= 8'd0;
            end else if (redo_active && runs_idle) begin
                if (redo_match == 8'd0 || (piece_free && redo_last)) begin
                    if (redo_match != 8'd0) begin
                        piece_valid <= 1'b1;
                        piece_entry <= {4'd0, redo_c0, redo_c1, redo_row, redo_row};
                    end
                    redo_done <= 8'd0;
                    redo_slot <= redo_slot + 7'd1;
                    if (redo_slot == 7'd127)
                        redo_active <= 1'b0;
                end else if (piece_free) begin
                    piece_valid <= 1'b1;
                    piece_entry <= {4'd0, redo_c0, redo_c1, redo_row, redo_row};
                    redo_done <= redo_done | redo_first;
                end
            end
        end
    end

endmodule
