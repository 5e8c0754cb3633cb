{
  "top": "dmap",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/lane_buffer.sv",
    "rtl/event_merge.sv",
    "rtl/slot_decode.sv",
    "rtl/pixel_weight.sv",
    "rtl/flux_update.sv",
    "rtl/slot_accumulate.sv",
    "rtl/symbol_scorer.sv",
    "rtl/llr_output.sv",
    "rtl/reg_port.sv",
    "rtl/control_regs.sv",
    "rtl/monitor_pipe.sv",
    "rtl/dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "lane_clk0", "period_ns": 15.995, "target_ns": 15.995},
    {"port": "lane_clk1", "period_ns": 15.995, "target_ns": 15.995},
    {"port": "lane_clk2", "period_ns": 15.995, "target_ns": 15.995},
    {"port": "lane_clk3", "period_ns": 15.995, "target_ns": 15.995},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dmap_tb",
    "files": ["tb/dmap_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_lane,silent_reset",
      "+test=reset_reg",
      "+test=reset_all",
      "+test=regport",
      "+test=dark_lane,window_wrap,silent_lane",
      "+test=empty_runs",
      "+test=lost_marker,aligned_no_stamp,aligned_no_stamp_lane2,overflow_marker",
      "+test=codebook_switch",
      "+test=stall_recovery",
      "+test=update_engine"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dmap_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
