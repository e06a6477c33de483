// Times of the scheduler's row reports, redo pieces and resets seen, printed from inside the testbench.
`timescale 1ns/1ps
module redo_probe;
  wire       clk         = replay_compressor_tb.dut.u_scheduler.clk;
  wire       row_accept  = replay_compressor_tb.dut.u_scheduler.row_accept;
  wire       reset_seen  = replay_compressor_tb.dut.u_scheduler.reset_seen;
  wire       inserted    = replay_compressor_tb.dut.u_scheduler.u_rows.piece_valid
                           && replay_compressor_tb.dut.u_scheduler.u_rows.piece_ready;
  wire       redo_active = replay_compressor_tb.dut.u_scheduler.u_rows.redo_active;
  wire [25:0] entry      = replay_compressor_tb.dut.u_scheduler.u_rows.piece_entry;  // {age, c0, c1, r0, r1}
  wire [3:0]  columns    = replay_compressor_tb.dut.u_scheduler.columns;

  // The last kept word is taken where the testbench drives it, on the falling edge of clk_pix.
  always @(posedge clk) begin
    if (row_accept)
      $display("REDO row %0.3f kept %0.3f", $realtime, replay_compressor_tb.frame_end_time);
    if (inserted && redo_active)
      $display("REDO piece %0.3f slot %0d", $realtime, 2 * entry[11:6] + (entry[21:17] >= columns));
    if (reset_seen)
      $display("REDO seen %0.3f", $realtime);
  end

  always @(negedge replay_compressor_tb.rst_pix_n) $display("REDO asserted %0.3f", $realtime);
  always @(negedge replay_compressor_tb.rst_tl_n) $display("REDO asserted %0.3f", $realtime);

  initial begin
    wait (replay_compressor_tb.core_period_ps != 0);
    $display("REDO period %0d", replay_compressor_tb.core_period_ps);
  end
endmodule

bind replay_compressor_tb redo_probe probe ();
