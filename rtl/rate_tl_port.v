// Transport output register; closes an open packet after a core reset.
module rate_tl_port (
    input  wire         clk_tl,
    input  wire         tl_reset,
    input  wire         tl_caught,

    input  wire         fifo_valid,
    input  wire [129:0] fifo_data,       // {start, end, word}
    output wire         fifo_read,

    output reg          tl_valid,
    input  wire         tl_ready,
    output reg          tl_start,
    output reg          tl_end,
    output reg  [127:0] tl_data
);

    reg packet_open;
    reg close_pending;

    // A FIFO reset while a packet is open leaves the receiver waiting for its
    // end, so once the offered word is taken a word of zeros with tl_end closes
    // it. The receiver drops the packet because its length is wrong. The close
    // is remembered, since the catcher may clear before the word is taken.
    wire word_free    = !tl_valid || tl_ready;
    wire close_needed = close_pending || (tl_caught && packet_open);
    wire close_now    = word_free && close_needed;

    assign fifo_read = word_free && !close_needed && fifo_valid && !tl_reset;

    always @(posedge clk_tl) begin
        if (tl_reset || close_now)
            close_pending <= 1'b0;
        else if (close_needed)
            close_pending <= 1'b1;
    end

    always @(posedge clk_tl) begin
        if (tl_reset) begin
            tl_valid    <= 1'b0;
            tl_start    <= 1'b0;
            tl_end      <= 1'b0;
            tl_data     <= 128'b0;
            packet_open <= 1'b0;
        end else if (close_now) begin
            tl_valid    <= 1'b1;
            tl_start    <= 1'b0;
            tl_end      <= 1'b1;
            tl_data     <= 128'b0;
            packet_open <= 1'b0;
        end else if (fifo_read) begin
            tl_valid    <= 1'b1;
            tl_start    <= fifo_data[129];
            tl_end      <= fifo_data[128];
            tl_data     <= fifo_data[127:0];
            packet_open <= fifo_data[129] || (packet_open && !fifo_data[128]);
        end else if (word_free) begin
            tl_valid <= 1'b0;
        end
    end

endmodule
