// Five-flop synchronizer in place of the two-flop one, so every wake takes three more core cycles.
module sync_flop #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    reg [WIDTH-1:0] stage [0:4];

    always @(posedge clk) begin
        stage[0] <= async_in;
        stage[1] <= stage[0];
        stage[2] <= stage[1];
        stage[3] <= stage[2];
        stage[4] <= stage[3];
    end

    assign sync_out = stage[4];

endmodule
