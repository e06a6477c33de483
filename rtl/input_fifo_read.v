// Read side of the input FIFO, its always-on pointer compare and the copies for the consumers.
module input_fifo_read (
    input  wire         clk_aon,
    input  wire         clk_input,
    input  wire         core_reset,
    input  wire         rst_pix_n,
    input  wire         rst_core_n,
    input  wire [3:0]   write_pointer,   // Gray, pixel side
    input  wire         far_seen,        // pixel side has seen this side's catcher set
    input  wire [975:0] storage,
    output reg  [3:0]   read_pointer,    // Gray
    output reg          read_valid,
    output reg  [121:0] read_word,
    output reg          word_valid_signature,
    output reg  [121:0] word_signature,
    output reg          word_valid_encoder_0,
    output reg  [61:0]  word_encoder_0,
    output reg          word_valid_encoder_1,
    output reg  [61:0]  word_encoder_1,
    output wire         fifo_not_empty,
    output reg          wake_seen,
    output reg          first_read,
    output reg          frame_start_read,
    output wire         pix_reset_seen,
    output wire         read_caught
);

    // ALWAYS-ON SYNCHRONIZER AND RESET HANDSHAKE
    // This side leaves the reset first, once the pixel side shows that it
    // holds its pointer at zero. A stopped clk_pix therefore keeps this side
    // in reset, and the FIFO empty, until it runs again.
    wire [3:0] write_pointer_synced;
    wire caught;
    wire catch_clear;
    wire seen_by_write_side;

    sync_flop #(.WIDTH(4)) u_write_pointer_sync (
        .clk      (clk_aon),
        .async_in (write_pointer),
        .sync_out (write_pointer_synced)
    );

    reset_catcher u_catcher (
        .clk       (clk_aon),
        .reset_a_n (rst_pix_n),
        .reset_b_n (rst_core_n),
        .clear     (catch_clear),
        .caught    (caught)
    );

    sync_flop u_far_seen_sync (
        .clk      (clk_aon),
        .async_in (far_seen),
        .sync_out (seen_by_write_side)
    );

    assign pix_reset_seen = caught;
    assign read_caught    = caught;
    assign catch_clear    = caught && seen_by_write_side
                         && (write_pointer_synced == 4'd0) && (read_pointer == 4'd0);

    // EMPTY COMPARE
    wire words_waiting = !caught && (write_pointer_synced != read_pointer);

    // Besides a waiting word, the gate request also covers the words still
    // in the read register and the copies, and a read pointer that a reset
    // has yet to clear. The read side runs on the gated clock, so without
    // these a copy could hold its valid bit, or the handshake its pointer,
    // with the clock stopped.
    assign fifo_not_empty = words_waiting | read_valid | word_valid_signature
                          | (caught && (read_pointer != 4'd0));

    // WAKE DETECTION
    reg words_waiting_before;

    always @(posedge clk_aon) begin
        if (core_reset) begin
            words_waiting_before <= 1'b0;
            wake_seen            <= 1'b0;
        end else begin
            words_waiting_before <= words_waiting;
            wake_seen            <= words_waiting & ~words_waiting_before;
        end
    end

    // READ POINTER
    reg  [3:0] read_count;
    wire [3:0] count_step = read_count + 4'd1;

    always @(posedge clk_input) begin
        if (core_reset || caught) begin
            read_count   <= 4'd0;
            read_pointer <= 4'd0;
        end else if (words_waiting) begin
            read_count   <= count_step;
            read_pointer <= count_step ^ {1'b0, count_step[3:1]};
        end
    end

    // READ REGISTER
    // The entries are written in the pixel clock. An entry is only selected
    // once the synchronized write pointer has passed it, so the path from the
    // storage to this register is a crossing with settled data.
    wire [121:0] head = storage[122*read_count[2:0] +: 122];

    always @(posedge clk_input) begin
        if (core_reset) begin
            read_valid       <= 1'b0;
            first_read       <= 1'b0;
            frame_start_read <= 1'b0;
        end else begin
            read_valid       <= words_waiting;
            first_read       <= words_waiting;
            frame_start_read <= words_waiting & head[121];
        end
        if (words_waiting)
            read_word <= head;
    end

    // CONSUMER COPIES
    always @(posedge clk_input) begin
        if (core_reset) begin
            word_valid_signature <= 1'b0;
            word_valid_encoder_0 <= 1'b0;
            word_valid_encoder_1 <= 1'b0;
        end else begin
            word_valid_signature <= read_valid;
            word_valid_encoder_0 <= read_valid;
            word_valid_encoder_1 <= read_valid;
        end
        word_signature <= read_word;
        word_encoder_0 <= {read_word[121:120], read_word[59:0]};
        word_encoder_1 <= {read_word[121:120], read_word[119:60]};
    end

endmodule
