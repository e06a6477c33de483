// Behavioural model of the kit's clock gate cell, for the testbenches of our own in the simulator.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    logic enabled;

    always_latch
        if (!CLK) enabled = ENA | SE;

    assign GCLK = CLK & enabled;

endmodule
