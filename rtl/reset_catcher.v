// Catches a reset pulse of either FIFO side and hands it to this side's clock.
module reset_catcher (
    input  wire clk,
    input  wire reset_a_n,   // raw reset inputs of the two FIFO sides
    input  wire reset_b_n,
    input  wire clear,       // synchronous, once this side has cleared its state
    output wire caught       // synchronized, safe for running logic
);

    wire either_n = reset_a_n & reset_b_n;

    reg catch_flop;

    // Set asynchronously so that a pulse is kept while this side's clock is
    // stopped. The flop is read only through the synchronizer below.
    always @(posedge clk or negedge either_n) begin
        if (!either_n)
            catch_flop <= 1'b1;
        else if (clear)
            catch_flop <= 1'b0;
    end

    sync_flop u_sync (
        .clk      (clk),
        .async_in (catch_flop),
        .sync_out (caught)
    );

endmodule
