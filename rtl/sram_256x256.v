// Single-port 256x256 memory with a registered read.
module sram_256x256 (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // The memory's clock runs only in cycles it is enabled, and always in shift.
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram7_256x256 u_macro (
        .clk     (gated_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
