// Wake latency of the input FIFO with every core clock gate closed.
`timescale 1ns/1ps

module wake_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real PIX_HIGH    = 1.053;
  localparam real PIX_LOW     = 1.052;
  localparam int  WAKE_LIMIT  = 6;

  localparam logic [9:0] REG_STATUS        = 10'h008;
  localparam logic [9:0] REG_WINDOW_X      = 10'h014;
  localparam logic [9:0] REG_WINDOW_WIDTH  = 10'h018;
  localparam logic [9:0] REG_WINDOW_Y      = 10'h01C;
  localparam logic [9:0] REG_WINDOW_HEIGHT = 10'h020;
  localparam logic [9:0] REG_GRANT         = 10'h024;
  localparam logic [9:0] REG_WAKE_CYCLES   = 10'h038;

  // PORTS
  logic         clk_pix = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic         pix_frame_start = 1'b0;
  logic         pix_line_start = 1'b0;
  logic [119:0] pix_data = '0;
  logic         clk_tl = 1'b0;
  logic         rst_tl_n = 1'b1;
  logic         tl_ready = 1'b1;
  wire          tl_valid;
  wire          tl_start;
  wire          tl_end;
  wire  [127:0] tl_data;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          cfg_irq;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  wire  [15:0]  scan_out;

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
    .scan_en         (1'b0),
    .scan_in         (16'b0),
    .scan_out        (scan_out),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  // CLOCKS
  initial begin
    #0.377;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #0.211;
    forever begin
      clk_tl = 1'b1;
      #0.8;
      clk_tl = 1'b0;
      #0.8;
    end
  end

  initial begin
    #1.903;
    forever begin
      clk_cfg = 1'b1;
      #2.5;
      clk_cfg = 1'b0;
      #2.5;
    end
  end

  // clk_pix runs only inside pix_cycles, so every start has a chosen phase.
  task automatic pix_cycles(input int count);
    repeat (count) begin
      clk_pix = 1'b1;
      #(PIX_HIGH);
      clk_pix = 1'b0;
      #(PIX_LOW);
    end
  endtask

  // REGISTER PORT
  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for address 0x%03h", address));
    rdata = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'b0, data);
  endtask

  // FIFO OBSERVER
  // A wake starts at the clk_pix edge that writes a word into the FIFO while
  // every earlier word has been read, and ends at the clk_core edge that reads
  // it. WAKE_CYCLES counts the core edges after the write up to the read, the
  // first of them standing for the part cycle in which the word was written.
  // A core edge at the very time of the write still samples the old pointer.
  bit          observing = 1'b0;
  bit          closed_wake = 1'b0;   // the wake starts with every gate closed
  int unsigned words_written = 0;
  int unsigned words_read = 0;
  bit          waking = 1'b0;
  realtime     write_time;
  int          wake_edges;
  int          wake_count = 0;       // wakes from closed gates
  int          wake_max = 0;
  int          any_max = 0;          // every wake, gates open or closed
  int          any_count = 0;
  real         phase_low = 1.0;
  real         phase_high = 0.0;
  realtime     last_core_edge = 0.0;
  realtime     wake_core_edge;      // the core edge before the write, for its phase

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    if (waking && $realtime > write_time) wake_edges++;
  end

  always @(dut.u_input.u_fifo_write.write_pointer) begin
    if (observing) begin
      if (words_written == words_read && !waking) begin
        waking = 1'b1;
        write_time = $realtime;
        wake_core_edge = last_core_edge;
        wake_edges = 0;
      end
      words_written++;
    end
  end

  always @(dut.u_input.u_fifo_read.read_pointer) begin
    real phase;
    if (observing) begin
      words_read++;
      if (waking) begin
        waking = 1'b0;
        any_count++;
        if (wake_edges > any_max) any_max = wake_edges;
        if (closed_wake) begin
          closed_wake = 1'b0;
          wake_count++;
          if (wake_edges > wake_max) wake_max = wake_edges;
          phase = (write_time - wake_core_edge) / CORE_PERIOD;
          if (phase < phase_low) phase_low = phase;
          if (phase > phase_high) phase_high = phase;
          $display("wake %0d: written %0.3f ns, phase %0.3f, read after %0d core cycles",
                   wake_count, write_time, phase, wake_edges);
        end
      end
    end
  end

  // GATED CLOCKS
  int gated_edges = 0;

  always @(posedge dut.u_clocking.clk_root)      gated_edges++;
  always @(posedge dut.u_clocking.clk_input)     gated_edges++;
  always @(posedge dut.u_clocking.clk_encoder_0) gated_edges++;
  always @(posedge dut.u_clocking.clk_encoder_1) gated_edges++;
  always @(posedge dut.u_clocking.clk_scheduler) gated_edges++;
  always @(posedge dut.u_clocking.clk_rate)      gated_edges++;

  // Closed means no gated edge for 64 core cycles; gives up after 100 us.
  bit gates_closed = 1'b0;

  task automatic wait_gates_closed(input string when);
    realtime limit;
    limit = $realtime + 100000.0;
    forever begin
      gated_edges = 0;
      repeat (64) @(posedge clk_core);
      gates_closed = gated_edges == 0;
      if (gates_closed) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: the core clock gates are still open after 100 us", when));
        return;
      end
    end
  endtask

  // PIXEL STREAM
  // Words are driven before each rising edge of clk_pix, which runs only here.
  task automatic stream_frame(input int lines, input int valid_cycles, input int blank_cycles);
    for (int line = 0; line < lines; line++) begin
      for (int cycle = 0; cycle < valid_cycles; cycle++) begin
        pix_valid       = 1'b1;
        pix_frame_start = line == 0 && cycle == 0;
        pix_line_start  = cycle == 0;
        pix_data        = {$urandom, $urandom, $urandom, $urandom};
        pix_cycles(1);
      end
      pix_valid       = 1'b0;
      pix_frame_start = 1'b0;
      pix_line_start  = 1'b0;
      pix_cycles(blank_cycles);
    end
  endtask

  // One word, written at a chosen offset after a clk_core edge. The pixel
  // side registers the word on the first edge and writes it on the second.
  task automatic single_word(input real offset);
    @(posedge clk_core);
    #(offset);
    pix_valid       = 1'b1;
    pix_frame_start = 1'b1;
    pix_line_start  = 1'b1;
    pix_data        = {4{30'h2AA_5555}};
    pix_cycles(1);
    pix_valid       = 1'b0;
    pix_frame_start = 1'b0;
    pix_line_start  = 1'b0;
    pix_cycles(15);
  endtask

  // WATCHDOG
  initial begin
    #2_000_000.0;
    fail("watchdog: the run did not end within 2 ms");
    $display("wake max %0d", wake_max);
    $display("WAKE FAIL");
    $finish;
  end

  // MAIN
  initial begin
    logic [31:0] value;
    int wakes;
    int register_max;
    real offset;

    wakes = 48;
    void'($value$plusargs("wakes=%d", wakes));

    // Resets longer than every minimum, clk_pix running through its own
    rst_core_n = 1'b0;
    rst_pix_n  = 1'b0;
    rst_tl_n   = 1'b0;
    rst_cfg_n  = 1'b0;
    fork
      pix_cycles(24);
      #100.0;
    join
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;
    rst_tl_n   = 1'b1;
    rst_cfg_n  = 1'b1;

    // A 256 x 16 window, two tiles of one row, and a grant that fits it
    reg_write(REG_WINDOW_X, 0);
    reg_write(REG_WINDOW_WIDTH, 128);
    reg_write(REG_WINDOW_Y, 0);
    reg_write(REG_WINDOW_HEIGHT, 16);
    reg_write(REG_GRANT, 8192);
    fork
      pix_cycles(400);
      begin
        value = 0;
        repeat (50) begin
          reg_read(REG_STATUS, value);
          if (value[2:1] == 2'b11) break;
        end
      end
    join
    if (value[2:1] != 2'b11) fail($sformatf("STATUS reads 0x%08h, not configured", value));

    // Two frames, the second coding the first, 4 us of blanking after each
    observing = 1'b1;
    repeat (2) begin
      stream_frame(16, 64, 16);
      pix_cycles(2000);
    end

    wait_gates_closed("after the frames");
    $display("gates closed with clk_pix stopped at %0.1f ns", $realtime);

    // Wakes: one-word frames. Offsets in steps of 23 ps sweep the write over
    // the core period and never put it on a core edge.
    reg_write(REG_WINDOW_WIDTH, 2);
    reg_write(REG_WINDOW_HEIGHT, 1);
    pix_cycles(200);
    for (int wake = 0; wake < wakes; wake++) begin
      wait_gates_closed($sformatf("before wake %0d", wake));
      closed_wake = gates_closed;
      offset = 0.023 * wake;
      single_word(offset - CORE_PERIOD * $floor(offset / CORE_PERIOD));
      #4000.0;
      if (closed_wake || waking) fail($sformatf("wake %0d: the word was never read", wake));
      closed_wake = 1'b0;
    end

    // The register keeps the largest latency of every wake since reset
    register_max = -1;
    repeat (20) begin
      reg_read(REG_WAKE_CYCLES, value);
      if (value[31:8] != 0) fail($sformatf("WAKE_CYCLES reads 0x%08h", value));
      register_max = value[7:0];
      if (register_max == any_max) break;
      #200.0;
    end

    $display("wakes %0d from closed gates, %0d in all, write phases %0.3f to %0.3f of a core cycle",
             wake_count, any_count, phase_low, phase_high);
    $display("WAKE_CYCLES %0d, largest measured %0d", register_max, any_max);
    if (wake_count < 40) fail($sformatf("only %0d wakes from closed gates were measured", wake_count));
    if (register_max != any_max)
      fail($sformatf("WAKE_CYCLES reads %0d, the largest measured wake is %0d", register_max, any_max));
    $display("wake max %0d", wake_max);
    if (wake_max > WAKE_LIMIT) fail($sformatf("wake latency %0d exceeds %0d core cycles", wake_max, WAKE_LIMIT));
    if (errors == 0) $display("WAKE PASS");
    else $display("WAKE FAIL");
    $finish;
  end

endmodule
