// Sending end of a four-phase configuration handshake from clk_cfg.
module registers_config_link #(
    parameter WIDTH = 41
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] value,         // register file contents
    input  wire             changed,       // one of its registers is written this cycle

    output reg              request,
    output reg  [WIDTH-1:0] data,
    input  wire             ack,           // far clock
    input  wire             needs_config,  // far clock

    output wire             start,         // value is loaded into data this cycle
    output wire             needs_synced
);

    wire ack_synced;

    sync_flop #(.WIDTH(2)) u_sync (
        .clk      (clk),
        .async_in ({needs_config, ack}),
        .sync_out ({needs_synced, ack_synced})
    );

    // OFFER
    // A reset drops the request but leaves the word in place, because the far
    // side may still take it through its synchronizer. Until an acknowledge
    // shows that it was taken, the same word is offered again, and the reset
    // values follow in the next transfer.
    reg pending;       // a register was written or reset since the word was loaded
    reg unanswered;    // the word was offered and no acknowledge seen since

    wire offer = !request && !ack_synced && (pending || unanswered || needs_synced);

    assign start = offer && !unanswered;

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            pending <= 1'b1;
        end else begin
            if (offer)
                request <= 1'b1;
            else if (request && ack_synced)
                request <= 1'b0;
            pending <= changed || (pending && !start);
        end
    end

    // Only an acknowledge clears the flag, also during a reset, because a far
    // side that reports no configuration may still be taking the word. Each
    // far side holds its acknowledge high through its own reset, and so
    // clears the unknown flag at power-up.
    always @(posedge clk) begin
        if (ack_synced)
            unanswered <= 1'b0;
        else if (offer && !reset)
            unanswered <= 1'b1;
    end

    always @(posedge clk) begin
        if (start && !reset)
            data <= value;
    end

endmodule
