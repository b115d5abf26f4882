{
  "top": "pic",
  "files": [
    "build/pic_c/src/rtl/pic_pkg.sv",
    "build/pic_c/src/rtl/pic_sync.sv",
    "build/pic_c/src/rtl/pic_reset_sync.sv",
    "build/pic_c/src/rtl/pic_clock_gate.sv",
    "build/pic_c/src/rtl/pic_sram_2p_512x16.sv",
    "build/pic_c/src/rtl/pic_sram_1p_512x32.sv",
    "build/pic_c/src/rtl/pic_sram_1p_256x16.sv",
    "build/pic_c/src/rtl/pic_sram_1p_64x64.sv",
    "build/pic_c/src/rtl/pic_round_robin.sv",
    "build/pic_c/src/rtl/pic_status_counter.sv",
    "build/pic_c/src/rtl/pic_term_scale.sv",
    "build/pic_c/src/rtl/pic_segment_product.sv",
    "build/pic_c/src/rtl/pic_sample_writer.sv",
    "build/pic_c/src/rtl/pic_code_gen.sv",
    "build/pic_c/src/rtl/pic_symbol_unit.sv",
    "build/pic_c/src/rtl/pic_lane.sv",
    "build/pic_c/src/rtl/pic_regen.sv",
    "build/pic_c/src/rtl/pic_sequencer.sv",
    "build/pic_c/src/rtl/pic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "fe_clk", "period_ns": 32.55, "target_ns": 32.55}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fe_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pic_tb",
    "files": ["build/pic_c/src/tb/pic_tb.sv"],
    "inc": [],
    "data": ["build/pic_c/src/tests/cases"],
    "defines": {"ID_STEPPING": "2", "CASE_ROOT": "\"build/pic_c/src/tests/cases\""},
    "seconds": 40,
    "plusargs": [
      "+test=workload_peak",
      "+test=delay63",
      "+test=split_reset",
      "+test=streams",
      "+test=estimates_restart",
      "+test=finger_move",
      "+test=fe_reset_output",
      "+test=core_reset",
      "+test=resets",
      "+test=backpressure_restart",
      "+test=registers_c",
      "+test=resets +seed=7 +fe_drift_ps=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/pic_c/src/model/pic_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pic_func.sdc"]},
  "goal": {"figure": "window_cycles_at_16_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
