// Activity windows of the workload run, found from the ports of the block.
`timescale 1ps/1ps

module power_windows (
  input wire clk_pix,
  input wire clk_core,
  input wire clk_tl,
  input wire pix_valid,
  input wire pix_frame_start,
  input wire tl_valid,
  input wire tl_ready,
  input wire tl_start,
  input wire cfg_req
);

  // Times are whole ps here, the simulator's tick.
  localparam longint STOP_GAP = 100_000;  // 100 ns without a clk_pix edge is a stop

  // FRAMES
  int      frame = -1;
  int      coded_frame = -1;
  longint  first_valid;
  longint  last_valid;
  bit      sustained_done = 1'b0;

  task automatic close_sustained(input string reason);
    if (coded_frame < 0 || sustained_done) return;
    sustained_done = 1'b1;
    $display("WINDOW sustained %0d %0d frame %0d ended by %s",
             first_valid, last_valid, coded_frame, reason);
  endtask

  always @(posedge clk_pix) begin
    if (pix_valid && pix_frame_start) begin
      if (coded_frame >= 0 && frame == coded_frame) close_sustained("the next frame");
      frame++;
      first_valid = $time;
    end
    if (pix_valid) last_valid = $time;
  end

  // The coded frame is the one whose pixels arrive while the first header leaves.
  always @(posedge clk_tl) begin
    if (tl_valid && tl_ready && tl_start && coded_frame < 0 && frame >= 0)
      coded_frame = frame;
  end

  // STOPPED STRETCHES
  // A stretch runs from the last clk_pix edge before a gap to the first edge
  // after it. It is quiet when no word was offered on tl_ and no register
  // request was raised in it.
  longint  last_pix_edge = 0;
  bit      stopped = 1'b0;
  bit      busy_in_stop;

  always @(clk_pix) begin
    if (stopped) begin
      stopped = 1'b0;
      $display("WINDOW stop %0d %0d quiet %0d", last_pix_edge, $time, !busy_in_stop);
    end
    last_pix_edge = $time;
  end

  always @(posedge clk_core) begin
    if (!stopped && $time - last_pix_edge > STOP_GAP && frame >= 0) begin
      stopped = 1'b1;
      busy_in_stop = 1'b0;
      close_sustained("a clk_pix stop");
    end
    if (stopped && (tl_valid || cfg_req)) busy_in_stop = 1'b1;
  end

  // END OF A WINDOW
  // With +power_until=PS the run ends there, so that the activity written
  // from the window's start covers the window alone.
  longint end_time;

  initial begin
    if ($value$plusargs("power_until=%d", end_time)) begin
      #(end_time - $time);
      $display("WINDOW end %0d", $time);
      $finish;
    end
  end

endmodule

bind replay_compressor_tb power_windows u_power_windows (
  .clk_pix         (clk_pix),
  .clk_core        (clk_core),
  .clk_tl          (clk_tl),
  .pix_valid       (pix_valid),
  .pix_frame_start (pix_frame_start),
  .tl_valid        (tl_valid),
  .tl_ready        (tl_ready),
  .tl_start        (tl_start),
  .cfg_req         (cfg_req)
);
