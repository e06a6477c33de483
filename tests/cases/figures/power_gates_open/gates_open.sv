// Every core clock gate held open through its test enable, so the idle stretch keeps the whole tree running.
module gates_open;

  initial begin
    force replay_compressor_tb.dut.\u_clocking.u_root_gate.u_icg .SE = 1'b1;
    force replay_compressor_tb.dut.\u_clocking.u_gate_input.u_icg .SE = 1'b1;
    force replay_compressor_tb.dut.\u_clocking.u_gate_encoder_0.u_icg .SE = 1'b1;
    force replay_compressor_tb.dut.\u_clocking.u_gate_encoder_1.u_icg .SE = 1'b1;
    force replay_compressor_tb.dut.\u_clocking.u_gate_scheduler.u_icg .SE = 1'b1;
    force replay_compressor_tb.dut.\u_clocking.u_gate_rate.u_icg .SE = 1'b1;
  end

endmodule

bind replay_compressor_tb gates_open u_gates_open ();
