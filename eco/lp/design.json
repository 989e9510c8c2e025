{
  "top": "oshun_cpd",
  "files": [
    "build/lp/src/rtl/oshun_pkg.sv",
    "build/lp/src/rtl/oshun_reset_sync.sv",
    "build/lp/src/rtl/oshun_clock_gate.sv",
    "build/lp/src/rtl/oshun_sram_256x48.sv",
    "build/lp/src/rtl/oshun_sram_256x32.sv",
    "build/lp/src/rtl/oshun_sincos.sv",
    "build/lp/src/rtl/oshun_lane.sv",
    "build/lp/src/rtl/oshun_comb.sv",
    "build/lp/src/rtl/oshun_fold.sv",
    "build/lp/src/rtl/oshun_update.sv",
    "build/lp/src/rtl/oshun_stream.sv",
    "build/lp/src/rtl/oshun_planner.sv",
    "build/lp/src/rtl/oshun_mbist.sv",
    "build/lp/src/rtl/oshun_regs.sv",
    "build/lp/src/rtl/oshun_cpd.sv",
    "build/lp/src/rtl/oshun_core_reset_sync.sv"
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
      "build/lp/src/tb/oshun_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/lp/src/tests/cases",
      "+test=reset_core +cases=build/lp/src/tests/cases",
      "+test=reset_reg +cases=build/lp/src/tests/cases",
      "+test=config_midpass +cases=build/lp/src/tests/cases",
      "+test=planner +cases=build/lp/src/tests/cases",
      "+test=bist +cases=build/lp/src/tests/cases",
      "+test=block256 +cases=build/lp/src/tests/cases",
      "+test=saturate +cases=build/lp/src/tests/cases",
      "+test=slow_source +cases=build/lp/src/tests/cases",
      "+test=plan_edges +cases=build/lp/src/tests/cases",
      "+test=reset_planner +cases=build/lp/src/tests/cases",
      "+test=reset_update +cases=build/lp/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/model/oshun_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/oshun_cpd_lp.sdc"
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
