// Two-port 64x64 register file, one read and one masked write port on one clock.
module regfile_64x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    // Each port's clock runs only in cycles it is enabled, and always in shift.
    wire read_clk, write_clk;

    clock_gate u_read_clock_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_clock_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
