// Receiving end of the four-phase status handshake from the core.
module registers_status_link (
    input  wire clk,
    input  wire reset,
    input  wire request,       // core clock, data held while high
    output reg  ack,
    output wire capture        // take the snapshot this cycle
);

    wire request_synced;

    sync_flop u_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_synced)
    );

    assign capture = request_synced && !ack && !reset;

    always @(posedge clk) begin
        if (reset)
            ack <= 1'b0;
        else
            ack <= request_synced;
    end

endmodule
