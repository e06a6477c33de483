// Write side of the input FIFO: storage flops, write pointer and reset handshake.
module input_fifo_write (
    input  wire         clk,
    input  wire         rst_pix_n,
    input  wire         rst_core_n,
    input  wire         write_valid,
    input  wire [121:0] write_word,
    input  wire [3:0]   read_pointer,    // Gray, core side
    output reg  [3:0]   write_pointer,   // Gray
    output wire [975:0] storage
);

    // RESET HANDSHAKE
    wire caught;
    wire catch_clear;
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

    assign catch_clear = caught && (write_pointer == 4'd0) && (read_pointer_synced == 4'd0);

    // WRITE POINTER
    reg  [3:0] write_count;
    wire [3:0] count_step = write_count + 4'd1;

    // Full never happens with the core reading, since the FIFO is sized for
    // the crossing latency. It only keeps a stalled core from overwriting.
    wire full  = (write_pointer == {~read_pointer_synced[3:2], read_pointer_synced[1:0]});
    wire write = write_valid && !caught && !full;

    always @(posedge clk) begin
        if (caught) begin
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
