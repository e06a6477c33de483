// Output FIFO from the core to clk_tl, with the reset handshake of both sides.
module rate_output_fifo #(
    parameter DEPTH = 4           // power of two
) (
    // CORE SIDE
    input  wire         clk_rate,
    input  wire         clk_aon,
    input  wire         core_reset,
    input  wire         rst_core_n,
    input  wire         write,
    input  wire [129:0] write_data,
    output wire [$clog2(DEPTH):0] read_seen,   // read pointer through the synchronizer, binary
    output wire         core_empty,
    output wire         core_caught,

    // TRANSPORT SIDE
    input  wire         clk_tl,
    input  wire         rst_tl_n,
    input  wire         tl_reset,
    output wire         read_valid,
    output wire [129:0] read_data,
    input  wire         read,
    output wire         tl_caught
);

    localparam ADDRESS_BITS = $clog2(DEPTH);
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    function [POINTER_BITS-1:0] to_gray(input [POINTER_BITS-1:0] binary);
        to_gray = binary ^ (binary >> 1);
    endfunction

    function [POINTER_BITS-1:0] to_binary(input [POINTER_BITS-1:0] gray);
        integer i;
        begin
            to_binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
            for (i = POINTER_BITS - 2; i >= 0; i = i - 1)
                to_binary[i] = to_binary[i+1] ^ gray[i];
        end
    endfunction

    reg  [POINTER_BITS-1:0] read_binary;
    reg  [POINTER_BITS-1:0] read_gray;

    // WRITE SIDE
    reg  [129:0]            storage [0:DEPTH-1];
    reg  [POINTER_BITS-1:0] write_binary;
    reg  [POINTER_BITS-1:0] write_gray;
    wire [POINTER_BITS-1:0] read_gray_synced;
    wire [POINTER_BITS-1:0] read_binary_synced = to_binary(read_gray_synced);

    always @(posedge clk_rate) begin
        if (write && !core_caught)
            storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end

    always @(posedge clk_rate) begin
        if (core_reset || core_caught) begin
            write_binary <= {POINTER_BITS{1'b0}};
            write_gray   <= {POINTER_BITS{1'b0}};
        end else if (write) begin
            write_binary <= write_binary + 1'b1;
            write_gray   <= to_gray(write_binary + 1'b1);
        end
    end

    sync_flop #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
        .clk      (clk_rate),
        .async_in (read_gray),
        .sync_out (read_gray_synced)
    );

    assign read_seen  = read_binary_synced;
    assign core_empty = write_gray == read_gray_synced;

    // RESET HANDSHAKE
    // Each side holds its pointer at zero while its catcher is set. The write
    // side first waits to see the read side's catcher set, and the read side
    // does not clear until the write side has seen it, so neither can pass
    // the other while its clock is stopped. The write side then leaves last,
    // once the read side's catcher has cleared. Were the write side to leave
    // first and write, the read side would wait for a zero write pointer that
    // never comes.
    wire far_caught;
    reg  far_seen;

    sync_flop u_far_caught_sync (
        .clk      (clk_aon),
        .async_in (tl_caught),
        .sync_out (far_caught)
    );

    always @(posedge clk_aon) begin
        if (!core_caught)
            far_seen <= 1'b0;
        else if (far_caught)
            far_seen <= 1'b1;
    end

    wire core_clear = core_caught && far_seen && !far_caught
                   && write_binary == {POINTER_BITS{1'b0}}
                   && read_gray_synced == {POINTER_BITS{1'b0}};

    reset_catcher u_core_catcher (
        .clk       (clk_aon),
        .reset_a_n (rst_core_n),
        .reset_b_n (rst_tl_n),
        .clear     (core_clear),
        .caught    (core_caught)
    );

    // READ SIDE
    wire [POINTER_BITS-1:0] write_gray_synced;

    sync_flop #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
        .clk      (clk_tl),
        .async_in (write_gray),
        .sync_out (write_gray_synced)
    );

    always @(posedge clk_tl) begin
        if (tl_reset || tl_caught) begin
            read_binary <= {POINTER_BITS{1'b0}};
            read_gray   <= {POINTER_BITS{1'b0}};
        end else if (read) begin
            read_binary <= read_binary + 1'b1;
            read_gray   <= to_gray(read_binary + 1'b1);
        end
    end

    assign read_valid = !tl_caught && write_gray_synced != read_gray;
    assign read_data  = storage[read_binary[ADDRESS_BITS-1:0]];

    wire seen_by_write_side;

    sync_flop u_far_seen_sync (
        .clk      (clk_tl),
        .async_in (far_seen),
        .sync_out (seen_by_write_side)
    );

    wire tl_clear = tl_caught && seen_by_write_side
                 && write_gray_synced == {POINTER_BITS{1'b0}}
                 && read_binary == {POINTER_BITS{1'b0}};

    reset_catcher u_tl_catcher (
        .clk       (clk_tl),
        .reset_a_n (rst_core_n),
        .reset_b_n (rst_tl_n),
        .clear     (tl_clear),
        .caught    (tl_caught)
    );

endmodule
