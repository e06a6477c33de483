// Internal checks of the input FIFO and the configuration links, around the self-checking testbench.
`timescale 1ns/1ps

module replay_compressor_probe_tb;

  replay_compressor_regression_tb bench ();

  task automatic fail(input string text);
    bench.errors++;
    $error("%s", text);
  endtask

  // CONFIGURATION LINKS
  // From the rise of a request until the far side can no longer take the word, the word must
  // not change. The far side can take it while its synchronized request is high and it has not
  // acknowledged, so the window stays open until the acknowledge, or until the request has
  // left both synchronizer stages. Both far synchronizers are two-flop chains clocked by the
  // far side's own clock (the core's on the ungated branch), and are modelled here.
  logic pix_stage_1 = 1'b0, pix_stage_2 = 1'b0;
  logic core_stage_1 = 1'b0, core_stage_2 = 1'b0;

  always @(posedge bench.clk_pix) begin
    pix_stage_1 <= bench.dut.pix_config_request;
    pix_stage_2 <= pix_stage_1;
  end

  always @(posedge bench.clk_core) begin
    core_stage_1 <= bench.dut.core_config_request;
    core_stage_2 <= core_stage_1;
  end

  // The offered words change only at clk_cfg edges. The window is taken just before each
  // edge and the word just after it.
  bit          pix_open = 1'b0, core_open = 1'b0;
  logic [47:0] pix_word;
  logic [40:0] core_word;
  string       pix_state, core_state;
  int          pix_windows = 0, core_windows = 0;
  bit          pix_request_before = 1'b0, core_request_before = 1'b0;

  always @(posedge bench.clk_cfg) begin
    pix_open  = bench.checks_on && !bench.dut.pix_config_ack
                && (bench.dut.pix_config_request || pix_stage_1 || pix_stage_2);
    core_open = bench.checks_on && !bench.dut.core_config_ack
                && (bench.dut.core_config_request || core_stage_1 || core_stage_2);
    pix_word  = bench.dut.pix_config_data;
    core_word = bench.dut.core_config_data;
    pix_state = $sformatf("request %0b, synchronizer %0b%0b, ack %0b", bench.dut.pix_config_request, pix_stage_1,
                          pix_stage_2, bench.dut.pix_config_ack);
    core_state = $sformatf("request %0b, synchronizer %0b%0b, ack %0b", bench.dut.core_config_request, core_stage_1,
                           core_stage_2, bench.dut.core_config_ack);
    if (bench.dut.pix_config_request && !pix_request_before) pix_windows++;
    if (bench.dut.core_config_request && !core_request_before) core_windows++;
    pix_request_before  = bench.dut.pix_config_request;
    core_request_before = bench.dut.core_config_request;
  end

  always @(negedge bench.clk_cfg) begin
    pix_link_stable: assert (!pix_open || bench.dut.pix_config_data === pix_word)
      else fail($sformatf("%s: pixel configuration word changed from %012h to %012h while the pixel side could take it (before the clk_cfg edge: %s; rst_cfg_n %0b)",
                          bench.test_name, pix_word, bench.dut.pix_config_data, pix_state, bench.rst_cfg_n));
    core_link_stable: assert (!core_open || bench.dut.core_config_data === core_word)
      else fail($sformatf("%s: core configuration word changed from %011h to %011h while the core could take it (before the clk_cfg edge: %s; rst_cfg_n %0b, rst_core_n %0b)",
                          bench.test_name, core_word, bench.dut.core_config_data, core_state, bench.rst_cfg_n,
                          bench.rst_core_n));
  end

  // INPUT FIFO
  // After a core or pixel reset, once the read side shows that it has caught the reset, it may
  // take only words that the write side wrote after the reset fell. Until then it reads through
  // its synchronizer as before the reset, and the core discards those words with the frame. The
  // pointers are Gray coded, and a step is a move to the next code; a clear to zero is not a
  // write.
  function automatic logic [3:0] binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  logic [3:0] write_before = 4'd0, read_before = 4'd0;
  longint     writes_since = 0, reads_since = 0, reads_total = 0;
  int         fifo_resets = 0;
  bit         stale_reported = 1'b0;  // once for each reset
  bit         caught_since = 1'b0;    // the read side caught the last reset

  always @(negedge bench.rst_core_n or negedge bench.rst_pix_n) begin
    writes_since = 0;
    reads_since = 0;
    stale_reported = 1'b0;
    caught_since = 1'b0;
    fifo_resets++;
  end

  always @(posedge bench.dut.u_input.u_fifo_read.caught) caught_since = 1'b1;

  always @(bench.dut.u_input.u_fifo_write.write_pointer) begin
    if (binary(bench.dut.u_input.u_fifo_write.write_pointer) == binary(write_before) + 4'd1) writes_since++;
    write_before = bench.dut.u_input.u_fifo_write.write_pointer;
  end

  always @(bench.dut.u_input.u_fifo_read.read_pointer) begin
    if (binary(bench.dut.u_input.u_fifo_read.read_pointer) == binary(read_before) + 4'd1
        && caught_since) begin
      reads_since++;
      reads_total++;
      fifo_no_stale_read: assert (!bench.checks_on || fifo_resets == 0 || stale_reported || reads_since <= writes_since)
        else begin
          fail($sformatf("%s: the input FIFO's read side took %0d words since the last core or pixel reset, of which the write side wrote %0d",
                         bench.test_name, reads_since, writes_since));
          stale_reported = 1'b1;
        end
    end
    read_before = bench.dut.u_input.u_fifo_read.read_pointer;
  end

  // CLOCK GATES AFTER A RESET WITH clk_pix STOPPED
  // A core reset while clk_pix is stopped must let the core clock gates close again, although
  // the input FIFO's read side stays in its reset until clk_pix runs.
  int stopped_resets = 0;

  always @(posedge bench.rst_core_n) begin
    if (bench.pix_stopped()) begin
      #1000;
      if (bench.pix_stopped() && !bench.tl_valid) begin
        stopped_resets++;
        gates_close: assert (bench.dut.u_clocking.root_enable === 1'b0)
          else fail($sformatf("%s: the root clock gate is still open 1 us after a core reset with clk_pix stopped",
                              bench.test_name));
      end
    end
  end

  final $display("probes: %0d pixel and %0d core configuration requests watched, %0d FIFO reads after %0d resets, %0d core resets with clk_pix stopped",
                 pix_windows, core_windows, reads_total, fifo_resets, stopped_resets);

endmodule
