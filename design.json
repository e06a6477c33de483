{
  "top": "replay_compressor",
  "files": [
    "rtl/sync_flop.v",
    "rtl/reset_sync.v",
    "rtl/reset_catcher.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x256.v",
    "rtl/sram_256x128.v",
    "rtl/regfile_64x64.v",
    "rtl/core_clocking.v",
    "rtl/registers_config_link.v",
    "rtl/registers_status_link.v",
    "rtl/register_port.v",
    "rtl/input_config.v",
    "rtl/input_position.v",
    "rtl/input_fifo_write.v",
    "rtl/input_fifo_read.v",
    "rtl/input_period.v",
    "rtl/pixel_input.v",
    "rtl/signature_position.v",
    "rtl/signature_crc.v",
    "rtl/signature_compare.v",
    "rtl/tile_signature.v",
    "rtl/scheduler_config.v",
    "rtl/scheduler_rows.v",
    "rtl/scheduler_list.v",
    "rtl/scheduler_select.v",
    "rtl/scheduler_status.v",
    "rtl/update_scheduler.v",
    "rtl/encoder_group_former.v",
    "rtl/encoder_predictor.v",
    "rtl/encoder_color_cache.v",
    "rtl/encoder_rate_control.v",
    "rtl/encoder_packer.v",
    "rtl/encoder_line_buffer.v",
    "rtl/slice_encoder.v",
    "rtl/rate_queues.v",
    "rtl/rate_pacer.v",
    "rtl/rate_output_fifo.v",
    "rtl/rate_tl_port.v",
    "rtl/rate_buffer.v",
    "rtl/replay_compressor.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_pix", "period_ns": 2.105, "target_ns": 2.105},
    {"port": "clk_tl", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pix_n", "active": "low", "sync": false},
    {"port": "rst_tl_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "replay_compressor_tb",
    "files": ["tb/replay_compressor_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=many_regions",
      "+test=narrow_grant",
      "+test=backpressure+reset_redo+reset_between_pieces",
      "+test=pending_idle+irq_frame",
      "+test=grant_change",
      "+test=late_abandon+late_row_redo",
      "+test=unfit_list",
      "+test=reset_core+reset_pix",
      "+test=reset_tl+reset_cfg",
      "+test=reset_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/replay_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/replay_compressor.sdc"]},
  "goal": {"figure": "bench_pixel_rate_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
