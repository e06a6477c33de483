// Tile-end queue, read-compare-write of the stored CRCs and the row reports.
module signature_compare (
    input  wire         clk,
    input  wire         reset,
    input  wire         frame_abort,
    input  wire         frame_full,       // every tile of this frame is dirty
    input  wire [3:0]   columns,

    // TILE ENDS
    input  wire         tile_end,
    input  wire [3:0]   column,
    input  wire [5:0]   row,
    input  wire         row_last,
    input  wire         frame_last,
    input  wire [31:0]  crc_0,
    input  wire [31:0]  crc_1,

    // MEMORY PORT
    output reg          memory_enable,
    output reg          memory_write,
    output reg  [7:0]   memory_address,
    output reg  [255:0] memory_word,       // read data register, also the write data
    input  wire [255:0] memory_read_data,

    // REPORTS
    output reg          row_valid,
    output reg  [5:0]   row_index,
    output reg  [29:0]  row_mask,
    output reg          frame_done,
    output wire         pending
);

    // EVENT QUEUE
    // Both halves end their tiles on the same word, so one event carries
    // both CRCs. Two events at most come close together (the last column
    // may hold a single pair), and the next one is at least 63 lines later.
    localparam EVENT_BITS = 76;

    reg [EVENT_BITS-1:0] event_entry [0:1];
    reg                  write_slot;
    reg                  read_slot;
    reg [1:0]            event_count;

    wire [EVENT_BITS-1:0] head = event_entry[read_slot];
    wire [3:0]  head_column     = head[3:0];
    wire [5:0]  head_row        = head[9:4];
    wire        head_row_last   = head[10];
    wire        head_frame_last = head[11];
    wire [31:0] head_crc_0      = head[43:12];
    wire [31:0] head_crc_1      = head[75:44];

    // READ-COMPARE-WRITE
    localparam [2:0] IDLE  = 3'd0,
                     READ  = 3'd1,   // the macro reads
                     DATA  = 3'd2,   // its data is registered
                     MERGE = 3'd3,   // compare, merge, issue the write
                     WRITE = 3'd4;   // the macro writes

    reg [2:0] phase;
    reg       half;
    reg [7:0] lane_select;   // one-hot CRC lane of the word, set with its read data
    reg       mask_fresh;
    reg       done_next;

    wire pop = (phase == WRITE) && half;

    always @(posedge clk) begin
        if (reset || frame_abort) begin
            write_slot  <= 1'b0;
            read_slot   <= 1'b0;
            event_count <= 2'd0;
        end else begin
            if (tile_end) begin
                event_entry[write_slot] <= {crc_1, crc_0, frame_last, row_last, row, column};
                write_slot <= ~write_slot;
            end
            if (pop)
                read_slot <= ~read_slot;
            event_count <= event_count + {1'b0, tile_end} - {1'b0, pop};
        end
    end

    wire [31:0] stored_crc = memory_word[32*head_column[2:0] +: 32];
    wire [31:0] new_crc    = half ? head_crc_1 : head_crc_0;
    wire        dirty      = frame_full || (stored_crc != new_crc);
    wire [4:0]  global_column     = half ? {1'b0, columns} + {1'b0, head_column} : {1'b0, head_column};
    wire [29:0] mask_base  = mask_fresh ? 30'd0 : row_mask;
    wire [7:0]  address    = {head_row, half, head_column[3]};

    always @(posedge clk) begin
        if (reset || frame_abort) begin
            phase          <= IDLE;
            half           <= 1'b0;
            memory_enable  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= 8'd0;
            lane_select    <= 8'd0;
            mask_fresh     <= 1'b1;
            done_next      <= 1'b0;
            row_valid      <= 1'b0;
            row_index      <= 6'd0;
            row_mask       <= 30'd0;
            frame_done     <= 1'b0;
        end else begin
            row_valid  <= 1'b0;
            frame_done <= done_next;
            done_next  <= 1'b0;

            case (phase)
                IDLE: begin
                    if (event_count != 2'd0) begin
                        memory_enable  <= 1'b1;
                        memory_write   <= 1'b0;
                        memory_address <= address;
                        phase          <= READ;
                    end
                end
                READ: begin
                    memory_enable <= 1'b0;
                    phase         <= DATA;
                end
                DATA: begin
                    lane_select <= 8'd1 << head_column[2:0];
                    phase       <= MERGE;
                end
                MERGE: begin
                    memory_enable  <= 1'b1;
                    memory_write   <= 1'b1;
                    row_mask       <= mask_base | ({29'd0, dirty} << global_column);
                    mask_fresh     <= 1'b0;
                    if (half && head_row_last) begin
                        row_valid  <= 1'b1;
                        row_index  <= head_row;
                        mask_fresh <= 1'b1;
                        done_next  <= head_frame_last;
                    end
                    phase <= WRITE;
                end
                default: begin
                    memory_write <= 1'b0;
                    if (!half) begin
                        memory_address <= {head_row, 1'b1, head_column[3]};
                        half           <= 1'b1;
                        phase          <= READ;
                    end else begin
                        memory_enable <= 1'b0;
                        half          <= 1'b0;
                        phase         <= IDLE;
                    end
                end
            endcase
        end
    end

    // MEMORY WORD
    // The register takes the macro's read data, then its own CRC lane is
    // replaced and the whole word is written back.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            always @(posedge clk) begin
                if (phase == DATA)
                    memory_word[32*lane +: 32] <= memory_read_data[32*lane +: 32];
                else if (phase == MERGE && lane_select[lane])
                    memory_word[32*lane +: 32] <= new_crc;
            end
        end
    endgenerate

    assign pending = (event_count != 2'd0) || (phase != IDLE) || done_next || row_valid || frame_done;

endmodule
