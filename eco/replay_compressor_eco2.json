{
  "top": "replay_compressor",
  "files": [
    "build/eco2/rtl/sync_flop.v",
    "build/eco2/rtl/reset_sync.v",
    "build/eco2/rtl/reset_catcher.v",
    "build/eco2/rtl/clock_gate.v",
    "build/eco2/rtl/sram_256x256.v",
    "build/eco2/rtl/sram_256x128.v",
    "build/eco2/rtl/regfile_64x64.v",
    "build/eco2/rtl/core_clocking.v",
    "build/eco2/rtl/registers_config_link.v",
    "build/eco2/rtl/registers_status_link.v",
    "build/eco2/rtl/register_port.v",
    "build/eco2/rtl/input_config.v",
    "build/eco2/rtl/input_position.v",
    "build/eco2/rtl/input_fifo_write.v",
    "build/eco2/rtl/input_fifo_read.v",
    "build/eco2/rtl/input_period.v",
    "build/eco2/rtl/pixel_input.v",
    "build/eco2/rtl/signature_position.v",
    "build/eco2/rtl/signature_crc.v",
    "build/eco2/rtl/signature_compare.v",
    "build/eco2/rtl/tile_signature.v",
    "build/eco2/rtl/scheduler_config.v",
    "build/eco2/rtl/scheduler_rows.v",
    "build/eco2/rtl/scheduler_list.v",
    "build/eco2/rtl/scheduler_select.v",
    "build/eco2/rtl/scheduler_status.v",
    "build/eco2/rtl/update_scheduler.v",
    "build/eco2/rtl/encoder_group_former.v",
    "build/eco2/rtl/encoder_predictor.v",
    "build/eco2/rtl/encoder_color_cache.v",
    "build/eco2/rtl/encoder_rate_control.v",
    "build/eco2/rtl/encoder_packer.v",
    "build/eco2/rtl/encoder_line_buffer.v",
    "build/eco2/rtl/slice_encoder.v",
    "build/eco2/rtl/rate_queues.v",
    "build/eco2/rtl/rate_pacer.v",
    "build/eco2/rtl/rate_output_fifo.v",
    "build/eco2/rtl/rate_tl_port.v",
    "build/eco2/rtl/rate_buffer.v",
    "build/eco2/rtl/replay_compressor.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_pix",
      "period_ns": 2.105,
      "target_ns": 2.105
    },
    {
      "port": "clk_tl",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "replay_compressor_tb",
    "files": [
      "build/eco2/tb/replay_compressor_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "defines": {
      "CASES_DIR": "\"build/eco2/tests/cases\""
    },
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
  "model": "build/eco2/model/replay_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/replay_compressor.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
