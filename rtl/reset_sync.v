// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out    // active high
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage_1 <= 1'b1;
            stage_2 <= 1'b1;
        end else begin
            stage_1 <= 1'b0;
            stage_2 <= stage_1;
        end
    end

    assign reset_out = stage_2;

endmodule
