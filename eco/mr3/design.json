{
  "top": "oshun_cpd",
  "files": [
    "build/eco2/src/rtl/oshun_pkg.sv",
    "build/eco2/src/rtl/oshun_reset_sync.sv",
    "build/eco2/src/rtl/oshun_clock_gate.sv",
    "build/eco2/src/rtl/oshun_sram_256x48.sv",
    "build/eco2/src/rtl/oshun_sram_256x32.sv",
    "build/eco2/src/rtl/oshun_sincos.sv",
    "build/eco2/src/rtl/oshun_lane.sv",
    "build/eco2/src/rtl/oshun_comb.sv",
    "build/eco2/src/rtl/oshun_fold.sv",
    "build/eco2/src/rtl/oshun_update.sv",
    "build/eco2/src/rtl/oshun_stream.sv",
    "build/eco2/src/rtl/oshun_planner.sv",
    "build/eco2/src/rtl/oshun_mbist.sv",
    "build/eco2/src/rtl/oshun_regs.sv",
    "build/eco2/src/rtl/oshun_cpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "reg_clk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oshun_tb",
    "files": [
      "build/eco2/src/tb/oshun_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=reset_core +cases=build/eco2/src/tests/cases",
      "+test=reset_reg +cases=build/eco2/src/tests/cases",
      "+test=config_midpass +cases=build/eco2/src/tests/cases",
      "+test=planner +cases=build/eco2/src/tests/cases",
      "+test=bist +cases=build/eco2/src/tests/cases",
      "+test=block256 +cases=build/eco2/src/tests/cases",
      "+test=saturate +cases=build/eco2/src/tests/cases",
      "+test=slow_source +cases=build/eco2/src/tests/cases",
      "+test=plan_edges +cases=build/eco2/src/tests/cases",
      "+test=reset_planner +cases=build/eco2/src/tests/cases",
      "+test=reset_update +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/oshun_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/oshun_cpd.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
