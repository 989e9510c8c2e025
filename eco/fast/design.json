{
  "top": "oshun_cpd",
  "files": [
    "build/fast/src/rtl/oshun_pkg.sv",
    "build/fast/src/rtl/oshun_reset_sync.sv",
    "build/fast/src/rtl/oshun_clock_gate.sv",
    "build/fast/src/rtl/oshun_sram_256x48.sv",
    "build/fast/src/rtl/oshun_sram_256x32.sv",
    "build/fast/src/rtl/oshun_sincos.sv",
    "build/fast/src/rtl/oshun_lane.sv",
    "build/fast/src/rtl/oshun_comb.sv",
    "build/fast/src/rtl/oshun_fold.sv",
    "build/fast/src/rtl/oshun_update.sv",
    "build/fast/src/rtl/oshun_stream.sv",
    "build/fast/src/rtl/oshun_planner.sv",
    "build/fast/src/rtl/oshun_mbist.sv",
    "build/fast/src/rtl/oshun_regs.sv",
    "build/fast/src/rtl/oshun_cpd.sv",
    "build/fast/src/rtl/oshun_core_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
      "build/fast/src/tb/oshun_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/fast/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/fast/src/tests/cases",
      "+test=reset_core +cases=build/fast/src/tests/cases",
      "+test=reset_reg +cases=build/fast/src/tests/cases",
      "+test=config_midpass +cases=build/fast/src/tests/cases",
      "+test=planner +cases=build/fast/src/tests/cases",
      "+test=bist +cases=build/fast/src/tests/cases",
      "+test=block256 +cases=build/fast/src/tests/cases",
      "+test=saturate +cases=build/fast/src/tests/cases",
      "+test=slow_source +cases=build/fast/src/tests/cases",
      "+test=plan_edges +cases=build/fast/src/tests/cases",
      "+test=reset_planner +cases=build/fast/src/tests/cases",
      "+test=reset_update +cases=build/fast/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fast/src/model/oshun_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/oshun_cpd_fast.sdc"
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
