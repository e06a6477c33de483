// Scan shift through every chain of a laid-out netlist on one test clock.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS      = 16;
    localparam int  MAX_CYCLES  = 4096;
    localparam int  MIN_WINDOW  = 64;     // pattern bits a measured length must match
    localparam int  SETTLE      = 4;
    localparam real TEST_PERIOD = 10.0;

    // TEST CLOCK
    // The clock controller drives the tester's clock into all four clock
    // ports in shift mode.
    logic test_clock = 1'b0;
    always #(TEST_PERIOD / 2) test_clock = ~test_clock;

    // PORTS
    logic               scan_en = 1'b1;
    logic [CHAINS-1:0]  scan_in = '0;
    wire  [CHAINS-1:0]  scan_out;
    wire                tl_valid;
    wire                tl_start;
    wire                tl_end;
    wire  [127:0]       tl_data;
    wire                cfg_ack;
    wire  [31:0]        cfg_rdata;
    wire                cfg_irq;

    replay_compressor dut (
        .clk_pix         (test_clock),
        .rst_pix_n       (1'b1),
        .pix_valid       (1'b0),
        .pix_frame_start (1'b0),
        .pix_line_start  (1'b0),
        .pix_data        (120'd0),
        .clk_tl          (test_clock),
        .rst_tl_n        (1'b1),
        .tl_valid        (tl_valid),
        .tl_ready        (1'b1),
        .tl_start        (tl_start),
        .tl_end          (tl_end),
        .tl_data         (tl_data),
        .clk_cfg         (test_clock),
        .rst_cfg_n       (1'b1),
        .cfg_req         (1'b0),
        .cfg_write       (1'b0),
        .cfg_addr        (10'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_irq         (cfg_irq),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .clk_core        (test_clock),
        .rst_core_n      (1'b1)
    );

    // CHAIN LENGTHS
    logic [15:0] expected_length [CHAINS];
    int          cycles;
    int          failures = 0;

    initial begin
        string path;
        int longest;

        longest = 0;
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no chain length file given (+chains=FILE)");
        for (int chain = 0; chain < CHAINS; chain++)
            expected_length[chain] = 'x;
        $readmemh(path, expected_length);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(expected_length[chain]) || expected_length[chain] == 0)
                $fatal(1, "no length for chain %0d in %s", chain, path);
            if (expected_length[chain] > longest)
                longest = expected_length[chain];
        end

        // Every chain sees at least its own length of pattern bits after the
        // first one arrives.
        cycles = 2 * longest + MIN_WINDOW;
        if (cycles > MAX_CYCLES)
            $fatal(1, "chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
    end

    // PATTERN
    logic pattern  [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];

    initial begin
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
            for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][cycle] = state[0];
            end
        end
    end

    // MEASUREMENT
    // Outputs are sampled and inputs changed at the falling edge, so the bit
    // applied in cycle k is seen at scan_out in cycle k + length.
    function automatic bit follows(int chain, int source, int delay, logic invert);
        for (int cycle = delay; cycle < cycles; cycle++)
            if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ invert))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int differing(int chain, int delay, logic invert);
        int count = 0;
        for (int cycle = delay; cycle < cycles; cycle++)
            if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert))
                count++;
        return count;
    endfunction

    task automatic judge(int chain);
        int    length = expected_length[chain];
        logic  invert = length[0];      // every SDFH stage gives QN
        int    found_source = -1;
        int    found_delay = 0;
        logic  found_invert = 1'b0;

        // Its own input first, then every other one, so that a crossed chain is named
        for (int offset = 0; offset < CHAINS && found_source < 0; offset++)
            for (int delay = 1; delay <= cycles - MIN_WINDOW && found_source < 0; delay++)
                for (int polarity = 0; polarity < 2 && found_source < 0; polarity++)
                    if (follows(chain, (chain + offset) % CHAINS, delay, polarity[0])) begin
                        found_source = (chain + offset) % CHAINS;
                        found_delay = delay;
                        found_invert = polarity[0];
                    end

        if (found_source == chain && found_delay == length && found_invert == invert) begin
            $display("chain %2d  expected %4d  measured %4d  inverted %s  ok", chain, length,
                     found_delay, found_invert ? "yes" : "no");
            return;
        end

        failures++;
        if (found_source < 0)
            $display("chain %2d  expected %4d  measured none  %0d of %0d bits differ at the expected length  MISMATCH",
                     chain, length, differing(chain, length, invert), cycles - length);
        else
            $display("chain %2d  expected %4d  measured %4d  inverted %s  from scan_in[%0d]  MISMATCH",
                     chain, length, found_delay, found_invert ? "yes" : "no", found_source);
        $error("scan chain %0d does not carry its pattern intact", chain);
    endtask

    // SEQUENCE
    initial begin
        // Let the clock gate latches take the test enable before shifting
        repeat (SETTLE) @(negedge test_clock);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge test_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        $display("scan shift: %0d cycles of %0.1f ns on every chain", cycles, TEST_PERIOD);
        for (int chain = 0; chain < CHAINS; chain++)
            judge(chain);

        $display("scan shift: %0d of %0d chains intact", CHAINS - failures, CHAINS);
        if (failures != 0)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
