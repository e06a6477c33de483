// Write side of the input FIFO: storage flops, write pointer and reset handshake.
module input_fifo_write (
    input  wire         clk,
    input  wire         rst_pix_n,
    input  wire         rst_core_n,
    input  wire         write_valid,
    input  wire [121:0] write_word,
    input  wire [3:0]   read_pointer,    // Gray, core side
    input  wire         read_caught,     // core side's synchronized catcher
    output reg  [3:0]   write_pointer,   // Gray
    output reg          far_seen,        // core side's catcher seen set, pointer held at zero
    output wire         fifo_reset,
    output wire [975:0] storage
);

    // RESET HANDSHAKE
    // This side holds its pointer at zero while either catcher shows set, so
    // a reset that the own catcher missed still holds it. The core side
    // leaves first, once it sees far_seen, and this side last, once it sees
    // the core side's catcher clear. far_seen falls with that clear, so a
    // clock stopped just after it leaves no stale level for the next reset.
    wire caught;
    wire catch_clear;
    wire far_caught;
    wire [3:0] read_pointer_synced;

    reset_catcher u_catcher (
        .clk       (clk),
        .reset_a_n (rst_pix_n),
        .reset_b_n (rst_core_n),
        .clear     (catch_clear),
        .caught    (caught)
    );

    sync_flop #(.WIDTH(4)) u_read_pointer_sync (
        .clk      (clk),
        .async_in (read_pointer),
        .sync_out (read_pointer_synced)
    );

    sync_flop u_far_caught_sync (
        .clk      (clk),
        .async_in (read_caught),
        .sync_out (far_caught)
    );

    assign fifo_reset  = caught || far_caught;
    assign catch_clear = caught && far_seen && !far_caught
                      && (write_pointer == 4'd0) && (read_pointer_synced == 4'd0);

    always @(posedge clk)
        far_seen <= far_caught;

    // WRITE POINTER
    reg  [3:0] write_count;
    wire [3:0] count_step = write_count + 4'd1;

    // Full never happens with the core reading, since the FIFO is sized for
    // the crossing latency. It only keeps a stalled core from overwriting.
    wire full  = (write_pointer == {~read_pointer_synced[3:2], read_pointer_synced[1:0]});
    wire write = write_valid && !fifo_reset && !full;

    always @(posedge clk) begin
        if (fifo_reset) begin
            write_count   <= 4'd0;
            write_pointer <= 4'd0;
        end else if (write) begin
            write_count   <= count_step;
            write_pointer <= count_step ^ {1'b0, count_step[3:1]};
        end
    end

    // STORAGE
    // The entries are the pixel side's only input register: a kept word goes
    // in at the edge that samples the pins, together with its pointer step.
    reg [121:0] entry [0:7];

    always @(posedge clk) begin
        if (write)
            entry[write_count[2:0]] <= write_word;
    end

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_storage
            assign storage[122*index +: 122] = entry[index];
        end
    endgenerate

endmodule
