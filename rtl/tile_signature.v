// Tile signatures: CRC-32 of every tile, compared with the previous frame's, reported by row.
module tile_signature (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         reset,
    input  wire         word_valid,
    input  wire [121:0] word,
    input  wire [10:0]  window_width,
    input  wire [12:0]  window_height,
    input  wire         full_update,
    input  wire         frame_abort,
    output wire         row_valid,
    output wire [5:0]   row_index,
    output wire [29:0]  row_mask,
    output wire         frame_done,
    output reg          busy
);

    // FRAME STATE
    // full_update is sampled with the sof word and held through the frame.
    // A rise later in the frame also counts, so a late level is not lost.
    reg  frame_active;
    reg  frame_full;
    wire frame_accept;

    always @(posedge clk) begin
        if (reset || frame_abort) begin
            frame_active <= 1'b0;
            frame_full   <= 1'b0;
        end else if (frame_accept) begin
            frame_active <= 1'b1;
            frame_full   <= full_update;
        end else begin
            if (frame_done)
                frame_active <= 1'b0;
            if (full_update)
                frame_full <= 1'b1;
        end
    end

    // POSITION
    wire [3:0]  next_column;
    wire        same_column;
    wire        update;
    wire [14:0] column_select;
    wire [3:0]  column;
    wire [5:0]  row;
    wire        next_tile_first;
    wire        tile_end;
    wire        row_last;
    wire        frame_last;
    wire [3:0]  columns;

    signature_position u_position (
        .clk             (clk),
        .reset           (reset),
        .word_valid      (word_valid),
        .word_flags      (word[121:120]),
        .frame_active    (frame_active),
        .frame_abort     (frame_abort),
        .window_width    (window_width),
        .window_height   (window_height),
        .frame_accept    (frame_accept),
        .next_column     (next_column),
        .next_tile_first (next_tile_first),
        .same_column     (same_column),
        .update          (update),
        .column_select   (column_select),
        .column          (column),
        .row             (row),
        .tile_end        (tile_end),
        .row_last        (row_last),
        .frame_last      (frame_last),
        .columns         (columns)
    );

    // CRC ENGINES
    wire [31:0] crc_0;
    wire [31:0] crc_1;

    signature_crc u_crc_0 (
        .clk           (clk),
        .data          (word[59:0]),
        .next_column     (next_column),
        .next_tile_first (next_tile_first),
        .same_column     (same_column),
        .update          (update),
        .column_select   (column_select),
        .result        (crc_0)
    );

    signature_crc u_crc_1 (
        .clk           (clk),
        .data          (word[119:60]),
        .next_column     (next_column),
        .next_tile_first (next_tile_first),
        .same_column     (same_column),
        .update          (update),
        .column_select   (column_select),
        .result        (crc_1)
    );

    // COMPARE AND WRITE-BACK
    wire         memory_enable;
    wire         memory_write;
    wire [7:0]   memory_address;
    wire [255:0] memory_word;
    wire [255:0] memory_read_data;
    wire         pending;

    signature_compare u_compare (
        .clk              (clk),
        .reset            (reset),
        .frame_abort      (frame_abort),
        .frame_full       (frame_full),
        .columns          (columns),
        .tile_end         (tile_end),
        .column           (column),
        .row              (row),
        .row_last         (row_last),
        .frame_last       (frame_last),
        .crc_0            (crc_0),
        .crc_1            (crc_1),
        .memory_enable    (memory_enable),
        .memory_write     (memory_write),
        .memory_address   (memory_address),
        .memory_word      (memory_word),
        .memory_read_data (memory_read_data),
        .row_valid        (row_valid),
        .row_index        (row_index),
        .row_mask         (row_mask),
        .frame_done       (frame_done),
        .pending          (pending)
    );

    sram_256x256 u_crc_memory (
        .clk        (clk),
        .test_enable (test_enable),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_word),
        .read_data  (memory_read_data)
    );

    // BUSY
    // Covers the word at the input and in stage 2 as well, since this unit's
    // clock may stop as soon as the request falls.
    always @(posedge clk) begin
        if (reset)
            busy <= 1'b1;
        else
            busy <= frame_active | word_valid | update | pending;
    end

endmodule
