// Four-state check that no control output is unknown once every reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

    // CLOCKS
    logic clk_core = 1'b0;
    logic clk_pix  = 1'b0;
    logic clk_tl   = 1'b0;
    logic clk_cfg  = 1'b0;

    always #0.588 clk_core = ~clk_core;
    always #1.0525 clk_pix = ~clk_pix;
    always #0.8 clk_tl = ~clk_tl;
    always #2.5 clk_cfg = ~clk_cfg;

    // PORTS
    logic         rst_core_n = 1'b0;
    logic         rst_pix_n = 1'b0;
    logic         rst_tl_n = 1'b0;
    logic         rst_cfg_n = 1'b0;
    logic         pix_valid = 1'b0;
    logic         pix_frame_start = 1'b0;
    logic         pix_line_start = 1'b0;
    logic [119:0] pix_data = '0;
    logic         tl_ready = 1'b1;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [9:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;

    wire          tl_valid;
    wire          tl_start;
    wire          tl_end;
    wire [127:0]  tl_data;
    wire          cfg_ack;
    wire [31:0]   cfg_rdata;
    wire          cfg_irq;
    wire [15:0]   scan_out;

    replay_compressor dut (
        .clk_pix         (clk_pix),
        .rst_pix_n       (rst_pix_n),
        .pix_valid       (pix_valid),
        .pix_frame_start (pix_frame_start),
        .pix_line_start  (pix_line_start),
        .pix_data        (pix_data),
        .clk_tl          (clk_tl),
        .rst_tl_n        (rst_tl_n),
        .tl_valid        (tl_valid),
        .tl_ready        (tl_ready),
        .tl_start        (tl_start),
        .tl_end          (tl_end),
        .tl_data         (tl_data),
        .clk_cfg         (clk_cfg),
        .rst_cfg_n       (rst_cfg_n),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_irq         (cfg_irq),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n)
    );

    // CHECK WINDOW
    int failures = 0;
    int samples = 0;
    logic checking = 1'b0;

    always @(posedge clk_tl) begin
        if (checking) begin
            samples++;
            if ($isunknown({tl_valid, tl_start, tl_end})) begin
                failures++;
                $error("tl control output unknown at %0t: valid %b start %b end %b", $time, tl_valid, tl_start, tl_end);
            end
        end
    end

    always @(posedge clk_cfg) begin
        if (checking) begin
            samples++;
            if ($isunknown({cfg_ack, cfg_irq, cfg_rdata})) begin
                failures++;
                $error("cfg output unknown at %0t: ack %b irq %b rdata %h", $time, cfg_ack, cfg_irq, cfg_rdata);
            end
        end
    end

    // REGISTER READ
    task automatic read_register(input logic [9:0] address);
        @(posedge clk_cfg);
        cfg_req <= 1'b1;
        cfg_write <= 1'b0;
        cfg_addr <= address;
        do @(posedge clk_cfg); while (!cfg_ack);
        cfg_req <= 1'b0;
        @(posedge clk_cfg);
    endtask

    // SEQUENCE
    initial begin
        // Resets at their minimum lengths, released in an order no domain relies on
        #20;
        rst_cfg_n = 1'b1;
        #3;
        rst_tl_n = 1'b1;
        #7;
        rst_pix_n = 1'b1;
        #5;
        rst_core_n = 1'b1;

        // Allow every synchronizer, gate and handshake to settle
        #200;
        checking = 1'b1;

        read_register(10'h000);
        read_register(10'h008);
        read_register(10'h00C);
        #2000;

        if (samples == 0) begin
            $error("no samples taken");
            failures++;
        end
        $display("xcheck: %0d samples, %0d unknown", samples, failures);
        if (failures != 0)
            $display("XCHECK FAIL");
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
