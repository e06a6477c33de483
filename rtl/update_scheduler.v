// Update scheduler: building list, redo, selection, active list and status.
module update_scheduler (
    input  wire         clk,
    input  wire         reset,

    // CONFIGURATION AND STATUS
    input  wire         core_config_request_synced,
    input  wire [40:0]  core_config_data,
    output wire         core_config_ack,
    output wire         core_needs_config,
    output wire         status_request,
    output wire [105:0] status_data,
    input  wire         status_ack,
    output wire [10:0]  window_width,
    output wire [12:0]  window_height,

    // FRAME AND ROW REPORTS
    input  wire         frame_start_read,
    input  wire         row_valid,
    input  wire [5:0]   row_index,
    input  wire [29:0]  row_mask,
    input  wire         frame_done,
    input  wire [15:0]  line_period,
    input  wire [25:0]  frame_period,
    input  wire         frame_period_valid,
    input  wire         pix_reset_seen,
    input  wire         tl_reset_seen,
    input  wire         abandon_valid_0,
    input  wire [5:0]   abandon_row_0,
    input  wire         abandon_valid_1,
    input  wire [5:0]   abandon_row_1,
    input  wire [7:0]   wake_cycles,

    // SIGNATURES AND ACTIVE LIST
    output reg          full_update,
    output reg          frame_abort,
    output wire [183:0] coded_rects,
    output reg  [7:0]   list_rate,
    output reg  [7:0]   list_number,
    output reg  [15:0]  list_grant,
    output reg          busy
);

    // Abandons that arrive this long after the last row report still count
    // for the redo, because the encoders finish the last lines behind the
    // signature unit.
    localparam DRAIN_CYCLES = 6'd63;

    localparam P_IDLE   = 3'd0;
    localparam P_ROWS   = 3'd1;
    localparam P_DRAIN  = 3'd2;
    localparam P_REDO   = 3'd3;
    localparam P_SELECT = 3'd4;

    reg [2:0] phase;
    reg [5:0] drain_count;
    reg       in_frame;
    reg       pix_seen_last;
    reg       tl_seen_last;
    reg       budget_start;
    reg       redo_start;
    reg       select_start;

    wire        config_busy;
    wire        apply_full;
    wire        apply_geometry;
    wire [15:0] grant;

    wire        rows_piece_valid;
    wire [25:0] rows_piece;
    wire        rows_idle;

    wire        select_piece_valid;
    wire [25:0] select_piece;
    wire        select_list_clear;
    wire        select_done;
    wire        select_busy;
    wire        list_pending;
    wire        pending_rose;
    wire [183:0] next_rects;
    wire [7:0]  next_rate;
    wire [7:0]  next_number;
    wire [15:0] next_grant;
    wire [3:0]  info_count;
    wire [15:0] info_line_period;
    wire [25:0] info_frame_period;

    wire         list_ready;
    wire         list_idle;
    wire [7:0]   slot_valid;
    wire [207:0] slot_entries;

    wire status_busy;

    // EVENTS
    wire reset_seen = (pix_reset_seen && !pix_seen_last) || (tl_reset_seen && !tl_seen_last);
    wire frame_accept = frame_start_read && !frame_abort && !reset_seen;
    wire row_accept = row_valid && in_frame && !reset_seen;
    wire done_accept = frame_done && in_frame && !reset_seen;
    wire abandon_window = (in_frame || phase == P_ROWS || phase == P_DRAIN) && !frame_abort && !reset_seen;

    // LATE FRAME
    // A frame that starts before the end-of-frame work is done codes nothing,
    // but the redo still reads the list that the ended frame coded, so that
    // list stays and only its valid bits are hidden from the encoders.
    reg  list_silent;
    wire frame_on_time = phase == P_IDLE && !apply_geometry;

    // LATE LIST
    // A frame start clears the next list once it has been taken, so a list
    // found there at the end of a frame was selected after that frame began
    // and still waits for its own. The selection is then skipped, because it
    // would overwrite the list, and the frame's changes stay in the building
    // list for the next one.
    wire list_waiting = next_rects[22] || next_rects[45] || next_rects[68] || next_rects[91] ||
                        next_rects[114] || next_rects[137] || next_rects[160] || next_rects[183];

    // GEOMETRY
    wire [11:0] columns_wide = {1'b0, window_width} + 12'd127;
    wire [3:0]  columns = columns_wide[10:7];
    wire [13:0] rows_wide = {1'b0, window_height} + 14'd63;
    wire [6:0]  rows = rows_wide[12:6];
    wire [6:0]  last_lines = (window_height[5:0] == 6'd0) ? 7'd64 : {1'b0, window_height[5:0]};

    // SEQUENCE
    always @(posedge clk) begin
        if (reset) begin
            phase <= P_IDLE;
            drain_count <= 6'd0;
            in_frame <= 1'b0;
            pix_seen_last <= 1'b0;
            tl_seen_last <= 1'b0;
            budget_start <= 1'b0;
            redo_start <= 1'b0;
            select_start <= 1'b0;
            full_update <= 1'b1;
        end else begin
            pix_seen_last <= pix_reset_seen;
            tl_seen_last <= tl_reset_seen;
            budget_start <= 1'b0;
            redo_start <= 1'b0;
            select_start <= 1'b0;

            if (reset_seen) begin
                full_update <= 1'b1;
                in_frame <= 1'b0;
                phase <= P_IDLE;
            end else begin
                if (frame_accept) begin
                    in_frame <= 1'b1;
                end else if (done_accept) begin
                    in_frame <= 1'b0;
                end

                if (apply_full)
                    full_update <= 1'b1;
                else if (done_accept)
                    full_update <= 1'b0;

                // A new W or H ends any work left from the previous frame.
                if (apply_geometry)
                    phase <= P_IDLE;
                else case (phase)
                    P_IDLE:
                        if (done_accept)
                            phase <= P_ROWS;
                    P_ROWS:
                        if (rows_idle && list_idle) begin
                            budget_start <= 1'b1;
                            drain_count <= 6'd0;
                            phase <= P_DRAIN;
                        end
                    P_DRAIN: begin
                        if (drain_count != DRAIN_CYCLES)
                            drain_count <= drain_count + 6'd1;
                        else if (!budget_start && !select_busy) begin
                            redo_start <= 1'b1;
                            phase <= P_REDO;
                        end
                    end
                    P_REDO:
                        if (!redo_start && rows_idle && list_idle) begin
                            if (list_waiting) begin
                                phase <= P_IDLE;
                            end else begin
                                select_start <= 1'b1;
                                phase <= P_SELECT;
                            end
                        end
                    default:
                        if (select_done)
                            phase <= P_IDLE;
                endcase
            end
        end
    end

    // FRAME ABORT
    // The level falls as soon as the core holds a configuration and no FIFO
    // reset is seen, so that the next sof word is taken by the signature unit.
    // The encoders drop from its rising edge to the next sof.
    always @(posedge clk) begin
        if (reset)
            frame_abort <= 1'b1;
        else
            frame_abort <= core_needs_config || pix_reset_seen || tl_reset_seen;
    end

    // ACTIVE LIST
    // Rectangle fields are only read under their valid bits.
    reg [183:0] list_rects;

    integer k;
    always @(posedge clk) begin
        if (reset) begin
            for (k = 0; k < 8; k = k + 1)
                list_rects[23*k+22] <= 1'b0;
            list_silent <= 1'b0;
            list_rate <= 8'd0;
            list_number <= 8'd0;
            list_grant <= 16'd0;
        end else if (frame_start_read) begin
            if (frame_on_time)
                list_rects <= next_rects;
            else if (apply_geometry)
                for (k = 0; k < 8; k = k + 1)
                    list_rects[23*k+22] <= 1'b0;
            list_silent <= !frame_on_time && !apply_geometry;
            list_rate <= next_rate;
            list_number <= next_number;
            list_grant <= next_grant;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_coded
            assign coded_rects[23*slot+22] = list_rects[23*slot+22] && !list_silent;
            assign coded_rects[23*slot+21 -: 22] = list_rects[23*slot+21 -: 22];
        end
    endgenerate

    // ACTIVITY
    always @(posedge clk) begin
        if (reset)
            busy <= 1'b1;
        else
            busy <= in_frame || phase != P_IDLE || !rows_idle || !list_idle || select_busy ||
                    config_busy || status_busy || frame_start_read || row_valid || frame_done ||
                    abandon_valid_0 || abandon_valid_1 || pix_reset_seen != pix_seen_last ||
                    tl_reset_seen != tl_seen_last;
    end

    // UNITS
    scheduler_config u_config (
        .clk            (clk),
        .reset          (reset),
        .request_synced (core_config_request_synced),
        .config_data    (core_config_data),
        .config_ack     (core_config_ack),
        .needs_config   (core_needs_config),
        .frame_start    (frame_start_read),
        .window_width   (window_width),
        .window_height  (window_height),
        .grant          (grant),
        .apply_full     (apply_full),
        .apply_geometry (apply_geometry),
        .transfer_busy  (config_busy)
    );

    scheduler_rows u_rows (
        .clk              (clk),
        .reset            (reset),
        .clear            (reset_seen || apply_geometry),
        .frame_start      (frame_accept),
        .record_clear     (frame_accept && frame_on_time),
        .row_accept       (row_accept),
        .row_index        (row_index),
        .row_mask         (row_mask),
        .abandon_accept_0 (abandon_valid_0 && abandon_window),
        .abandon_row_0    (abandon_row_0),
        .abandon_accept_1 (abandon_valid_1 && abandon_window),
        .abandon_row_1    (abandon_row_1),
        .redo_start       (redo_start),
        .active_rects     (list_rects),
        .columns          (columns),
        .piece_valid      (rows_piece_valid),
        .piece_entry      (rows_piece),
        .piece_ready      (list_ready),
        .idle             (rows_idle)
    );

    scheduler_list u_list (
        .clk          (clk),
        .reset        (reset),
        .clear        (reset_seen || apply_geometry || select_list_clear),
        .insert_valid (rows_piece_valid || select_piece_valid),
        .insert_entry (rows_piece_valid ? rows_piece : select_piece),
        .insert_ready (list_ready),
        .idle         (list_idle),
        .slot_valid   (slot_valid),
        .slot_entries (slot_entries)
    );

    scheduler_select u_select (
        .clk                (clk),
        .reset              (reset),
        .abort              (reset_seen || apply_geometry),
        .budget_start       (budget_start),
        .select_start       (select_start),
        .next_clear         (frame_start_read && (phase == P_IDLE || apply_geometry)),
        .grant              (grant),
        .line_period        (line_period),
        .frame_period       (frame_period),
        .frame_period_valid (frame_period_valid),
        .columns            (columns),
        .rows               (rows),
        .last_lines         (last_lines),
        .slot_valid         (slot_valid),
        .slot_entries       (slot_entries),
        .list_clear         (select_list_clear),
        .piece_valid        (select_piece_valid),
        .piece_entry        (select_piece),
        .piece_ready        (list_ready && !rows_piece_valid),
        .list_idle          (list_idle),
        .next_rects         (next_rects),
        .next_rate          (next_rate),
        .next_number        (next_number),
        .next_grant         (next_grant),
        .done               (select_done),
        .pending            (list_pending),
        .pending_rose       (pending_rose),
        .info_count         (info_count),
        .info_line_period   (info_line_period),
        .info_frame_period  (info_frame_period),
        .busy               (select_busy)
    );

    scheduler_status u_status (
        .clk             (clk),
        .reset           (reset),
        .list_pending    (list_pending),
        .core_configured (!core_needs_config),
        .pending_rose    (pending_rose),
        .abandon_0       (abandon_valid_0),
        .abandon_1       (abandon_valid_1),
        .frame_counted   (done_accept),
        .line_period     (info_line_period),
        .frame_period    (info_frame_period),
        .list_count      (info_count),
        .list_rate       (next_rate),
        .list_number     (next_number),
        .wake_cycles     (wake_cycles),
        .config_ack      (core_config_ack),
        .status_request  (status_request),
        .status_data     (status_data),
        .status_ack      (status_ack),
        .busy            (status_busy)
    );

endmodule
