// Transport output register with tl_end left out of its reset, which the four-state check must catch.
module rate_tl_port (
    input  wire         clk_tl,
    input  wire         tl_reset,
    input  wire         tl_caught,

    input  wire         fifo_valid,
    input  wire [129:0] fifo_data,       // {start, end, word}
    output wire         fifo_read,

    output wire         tl_valid,
    input  wire         tl_ready,
    output reg          tl_start,
    output reg          tl_end,
    output reg  [127:0] tl_data
);

    reg       offered;                   // a word is on tl_data
    reg       packet_open;
    reg [4:0] words_owed;                // payload words the open packet's header still promises
    reg       close_pending;

    // A FIFO reset while a packet is open leaves the receiver waiting for its
    // end, so once the offered word is taken words of zeros close it, the last
    // with tl_end. The receiver drops the packet because its length is wrong.
    // One word is enough unless the header promises exactly one more, in which
    // case a second word makes the packet one word too long. The close is
    // remembered, since the catcher may clear before the word is taken.
    // The offer is withdrawn as soon as the reset synchronizer asserts, which
    // it does asynchronously, so no word moves while rst_tl_n is low.
    assign tl_valid = offered && !tl_reset;

    wire word_free    = !offered || tl_ready;
    wire close_needed = close_pending || (tl_caught && packet_open);
    wire close_now    = word_free && close_needed;
    wire close_last   = words_owed != 5'd1;

    assign fifo_read = word_free && !close_needed && fifo_valid && !tl_reset;

    always @(posedge clk_tl) begin
        if (tl_reset || (close_now && close_last))
            close_pending <= 1'b0;
        else if (close_needed)
            close_pending <= 1'b1;
    end

    always @(posedge clk_tl) begin
        if (tl_reset) begin
            offered     <= 1'b0;
            tl_start    <= 1'b0;
            tl_data     <= 128'b0;
            packet_open <= 1'b0;
            words_owed  <= 5'd0;
        end else if (close_now) begin
            offered     <= 1'b1;
            tl_start    <= 1'b0;
            tl_end      <= close_last;
            tl_data     <= 128'b0;
            packet_open <= !close_last;
            words_owed  <= 5'd0;
        end else if (fifo_read) begin
            offered     <= 1'b1;
            tl_start    <= fifo_data[129];
            tl_end      <= fifo_data[128];
            tl_data     <= fifo_data[127:0];
            packet_open <= fifo_data[129] || (packet_open && !fifo_data[128]);
            words_owed  <= fifo_data[129] ? fifo_data[63:59] : words_owed - 5'd1;
        end else if (word_free) begin
            offered <= 1'b0;
        end
    end

endmodule
