// Sending end of a four-phase configuration handshake from clk_cfg.
module registers_config_link #(
    parameter             WIDTH      = 41,
    parameter [WIDTH-1:0] RESET_DATA = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] value,         // register file contents
    input  wire             changed,       // one of its registers is written this cycle

    output reg              request,
    output reg  [WIDTH-1:0] data,
    input  wire             ack,           // far clock
    input  wire             needs_config,  // far clock

    output wire             start,
    output wire             needs_synced
);

    wire ack_synced;

    sync_flop #(.WIDTH(2)) u_sync (
        .clk      (clk),
        .async_in ({needs_config, ack}),
        .sync_out ({needs_synced, ack_synced})
    );

    // Reset leaves the link pending, so the register values are sent again.
    reg pending;

    assign start = !request && !ack_synced && (pending || needs_synced);

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            data    <= RESET_DATA;
            pending <= 1'b1;
        end else begin
            if (start) begin
                request <= 1'b1;
                data    <= value;
            end else if (request && ack_synced) begin
                request <= 1'b0;
            end
            pending <= changed || (pending && !start);
        end
    end

endmodule
