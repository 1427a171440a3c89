{
  "top": "lut_top",
  "files": [
    "rtl/common/lut_sync_bit.v",
    "rtl/common/lut_reset_sync.v",
    "rtl/common/lut_clock_gate.v",
    "rtl/common/lut_sram_512x32.v",
    "rtl/common/lut_sram_1024x64.v",
    "rtl/lane/lut_fp16_sanitize.v",
    "rtl/lane/lut_fp16_multiply.v",
    "rtl/lane/lut_fp16_normalize.v",
    "rtl/lane/lut_white_balance.v",
    "rtl/lane/lut_matrix_row.v",
    "rtl/lane/lut_log_curve.v",
    "rtl/lane/lut_front_end.v",
    "rtl/lane/lut_index.v",
    "rtl/lane/lut_bank_address.v",
    "rtl/lane/lut_corner_steer.v",
    "rtl/lane/lut_lerp.v",
    "rtl/lane/lut_interpolate.v",
    "rtl/lane/lut_table_write.v",
    "rtl/lane/lut_lookup.v",
    "rtl/lane/lut_dither.v",
    "rtl/lane/lut_config_register.v",
    "rtl/lane/lut_shadow_registers.v",
    "rtl/lane/lut_cfg_receiver.v",
    "rtl/lane/lut_write_queue.v",
    "rtl/lane/lut_lane_config.v",
    "rtl/lane/lut_lane.v",
    "rtl/top/lut_reset_control.v",
    "rtl/top/lut_stream_split.v",
    "rtl/top/lut_stream_merge.v",
    "rtl/top/lut_ring_node.v",
    "rtl/top/lut_register_file.v",
    "rtl/top/lut_write_fifo.v",
    "rtl/top/lut_cfg_broadcast.v",
    "rtl/top/lut_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lut_tb",
    "files": [
      "tb/lut_tb_pkg.sv",
      "tb/lut_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=cells",
      "+test=curve",
      "+test=matrix_low",
      "+test=matrix_high",
      "+test=ring",
      "+test=reset_pix,reset_decide",
      "+test=reset_ring",
      "+test=reset_sweep,reset_edges +seed=1",
      "+test=table_load",
      "+test=queue +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lut_model.py",
  "macros": [
    "lut_lane",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
