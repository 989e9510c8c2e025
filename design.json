{
  "top": "oshun_cpd",
  "files": [
    "rtl/oshun_pkg.sv",
    "rtl/oshun_reset_sync.sv",
    "rtl/oshun_clock_gate.sv",
    "rtl/oshun_sram_256x48.sv",
    "rtl/oshun_sram_256x32.sv",
    "rtl/oshun_sincos.sv",
    "rtl/oshun_lane.sv",
    "rtl/oshun_comb.sv",
    "rtl/oshun_fold.sv",
    "rtl/oshun_update.sv",
    "rtl/oshun_stream.sv",
    "rtl/oshun_planner.sv",
    "rtl/oshun_mbist.sv",
    "rtl/oshun_regs.sv",
    "rtl/oshun_cpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "reg_clk", "period_ns": 15.036, "target_ns": 15.036}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oshun_tb",
    "files": ["tb/oshun_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=config_midpass",
      "+test=planner",
      "+test=bist",
      "+test=block256",
      "+test=saturate",
      "+test=slow_source",
      "+test=plan_edges",
      "+test=reset_planner",
      "+test=reset_update"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oshun_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/oshun_cpd.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
