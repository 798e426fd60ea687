{
  "top": "engine",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_1p.sv",
    "rtl/march_bist.sv",
    "rtl/engine/engine.sv",
    "rtl/engine/engine_acs.sv",
    "rtl/engine/engine_branch.sv",
    "rtl/engine/engine_cordic.sv",
    "rtl/engine/engine_estimate.sv",
    "rtl/engine/engine_frame.sv",
    "rtl/engine/engine_traceback.sv",
    "rtl/engine/engine_unit_vector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "tests/engine/engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full",
      "+case=engine_clean",
      "+case=engine_impair",
      "+case=engine_errors",
      "+case=engine_threshold",
      "+case=engine_window",
      "+case=engine_carryover",
      "+case=engine_quiet",
      "+test=bist_cut"
    ]
  },
  "spec": "doc/aisrx.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
