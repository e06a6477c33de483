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
    // A reset keeps a raised request until the acknowledge, because the far
    // side may be taking the word through its synchronizer at any clock. The
    // far side holds its acknowledge high through its own reset, so a far
    // side in reset releases the request too, and at power-up this clears
    // the request before the first offer.
    reg pending;       // a register was written or reset since the word was loaded

    assign start = !reset && !request && !ack_synced && (pending || needs_synced);

    always @(posedge clk) begin
        if (reset) begin
            request <= request && !ack_synced;
            pending <= 1'b1;
        end else begin
            if (start)
                request <= 1'b1;
            else if (ack_synced)
                request <= 1'b0;
            pending <= changed || (pending && !start);
        end
    end

    always @(posedge clk) begin
        if (start)
            data <= value;
    end

endmodule
