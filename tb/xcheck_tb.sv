// Four-state check that no control output is unknown once every reset has acted.
`timescale 1ns/1ps

module xcheck_tb;

    // CLOCKS
    // Unrelated phases, as in the main testbench
    logic clk_core = 1'b0;
    logic clk_pix  = 1'b0;
    logic clk_tl   = 1'b0;
    logic clk_cfg  = 1'b0;

    initial begin #0.21; forever #0.588 clk_core = ~clk_core; end
    initial begin #0.67; forever #1.0525 clk_pix = ~clk_pix; end
    initial begin #0.43; forever #0.8 clk_tl = ~clk_tl; end
    initial begin #1.19; forever #2.5 clk_cfg = ~clk_cfg; end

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

    // RESETS
    // Every reset is asserted from the start, with every flop unknown, and
    // held for exactly its minimum length in cycles of its own clock.
    localparam int CORE_RESET_CYCLES = 16;
    localparam int PIX_RESET_CYCLES  = 8;
    localparam int TL_RESET_CYCLES   = 8;
    localparam int CFG_RESET_CYCLES  = 8;

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        rst_core_n <= 1'b1;
    end

    initial begin
        repeat (PIX_RESET_CYCLES) @(posedge clk_pix);
        rst_pix_n <= 1'b1;
    end

    initial begin
        repeat (TL_RESET_CYCLES) @(posedge clk_tl);
        rst_tl_n <= 1'b1;
    end

    initial begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        rst_cfg_n <= 1'b1;
    end

    // CHECKS
    // Each port's control outputs are checked at every edge of its clock
    // from the release of its own reset on.
    localparam int REPORT_LIMIT = 10;          // unknown samples reported one by one

    int failures = 0;
    int tl_samples = 0;
    int cfg_samples = 0;

    always @(posedge clk_tl) begin
        if (rst_tl_n) begin
            tl_samples++;
            if ($isunknown({tl_valid, tl_start, tl_end})) begin
                failures++;
                if (failures <= REPORT_LIMIT)
                    $error("tl control output unknown at %0.3f ns: valid %b start %b end %b", $realtime,
                           tl_valid, tl_start, tl_end);
            end
        end
    end

    always @(posedge clk_cfg) begin
        if (rst_cfg_n) begin
            cfg_samples++;
            if ($isunknown({cfg_ack, cfg_irq, cfg_rdata})) begin
                failures++;
                if (failures <= REPORT_LIMIT)
                    $error("cfg output unknown at %0.3f ns: ack %b irq %b rdata %h", $realtime,
                           cfg_ack, cfg_irq, cfg_rdata);
            end
        end
    end

    // HANDSHAKES
    // After the resets the register side sends the configuration to the core
    // and the pixel side, the core answers with a status snapshot, and both
    // FIFO reset handshakes clear their catchers. All is done once every
    // level is low and both sides are configured.
    localparam int  IDLE_CYCLES = 64;          // clk_cfg cycles every level must stay low
    localparam real HANDSHAKE_LIMIT = 20000.0;  // ns

    int   status_transfers = 0;
    logic status_ack_before = 1'b0;

    always @(posedge clk_cfg) begin
        if (dut.status_ack === 1'b1 && status_ack_before === 1'b0)
            status_transfers++;
        status_ack_before <= dut.status_ack;
    end

    function automatic bit handshakes_idle();
        return {dut.core_needs_config, dut.pix_needs_config,
                dut.core_config_request, dut.core_config_ack,
                dut.pix_config_request, dut.pix_config_ack,
                dut.status_request, dut.status_ack,
                dut.pix_reset_seen, dut.tl_reset_seen} === '0;
    endfunction

    task automatic wait_for_handshakes();
        int quiet = 0;
        while (quiet < IDLE_CYCLES || status_transfers == 0) begin
            @(posedge clk_cfg);
            quiet = handshakes_idle() ? quiet + 1 : 0;
            if ($realtime > HANDSHAKE_LIMIT) begin
                failures++;
                $error("handshakes not finished after %0.0f ns: %0d status transfers, levels %b", HANDSHAKE_LIMIT,
                       status_transfers,
                       {dut.core_needs_config, dut.pix_needs_config,
                        dut.core_config_request, dut.core_config_ack,
                        dut.pix_config_request, dut.pix_config_ack,
                        dut.status_request, dut.status_ack,
                        dut.pix_reset_seen, dut.tl_reset_seen});
                return;
            end
        end
        $display("xcheck: handshakes done at %0.1f ns after %0d status transfers", $realtime, status_transfers);
    endtask

    // REGISTER READ
    localparam int ACK_LIMIT = 8;              // clk_cfg cycles

    task automatic read_register(input logic [9:0] address, output logic [31:0] value);
        int waited = 0;
        @(posedge clk_cfg);
        cfg_req <= 1'b1;
        cfg_write <= 1'b0;
        cfg_addr <= address;
        do begin
            @(posedge clk_cfg);
            waited++;
        end while (cfg_ack !== 1'b1 && waited < ACK_LIMIT);
        value = cfg_rdata;
        if (cfg_ack !== 1'b1) begin
            failures++;
            $error("no acknowledge for a read of 0x%03h in %0d cycles", address, ACK_LIMIT);
        end
        cfg_req <= 1'b0;
        @(posedge clk_cfg);
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] value;

        wait (rst_core_n && rst_pix_n && rst_tl_n && rst_cfg_n);
        $display("xcheck: resets released by %0.1f ns", $realtime);
        wait_for_handshakes();

        // Every register once, so that unknown read data shows at cfg_rdata
        for (int index = 0; index < 16; index++) begin
            read_register(10'(4 * index), value);
            if (index == 2 && value[2:1] !== 2'b11) begin
                failures++;
                $error("STATUS reads %h: a side is not configured after the handshakes", value);
            end
        end
        #2000;

        if (tl_samples == 0 || cfg_samples == 0) begin
            failures++;
            $error("no samples taken: tl %0d, cfg %0d", tl_samples, cfg_samples);
        end
        $display("xcheck: %0d tl and %0d cfg samples, %0d failures", tl_samples, cfg_samples, failures);
        if (failures != 0)
            $display("XCHECK FAIL");
        else
            $display("XCHECK PASS");
        $finish;
    end

endmodule
