{
  "top": "aisrx",
  "files": [
    "rtl/aisrx_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1p.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/engine/engine.sv",
    "rtl/engine/engine_acs.sv",
    "rtl/engine/engine_branch.sv",
    "rtl/engine/engine_cordic.sv",
    "rtl/engine/engine_estimate.sv",
    "rtl/engine/engine_frame.sv",
    "rtl/engine/engine_traceback.sv",
    "rtl/engine/engine_unit_vector.sv",
    "rtl/aisrx.sv",
    "rtl/aisrx_core.sv",
    "rtl/chan.sv",
    "rtl/chan_sine_rom.sv",
    "rtl/clk_rst.sv",
    "rtl/lane_rx.sv",
    "rtl/march_bist.sv",
    "rtl/mbist.sv",
    "rtl/msg_fifo.sv",
    "rtl/regs.sv",
    "rtl/regs_counter.sv",
    "rtl/ring_ctl.sv",
    "rtl/ring_read_mux.sv",
    "rtl/rx_front.sv",
    "rtl/sched.sv",
    "rtl/spi_slave.sv",
    "rtl/sync_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "lane0_clk",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "lane1_clk",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aisrx_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/lane_driver.sv",
      "tb/record_checker.sv",
      "tb/ring_reference.sv",
      "tb/burst_read_checker.sv",
      "tb/aisrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full",
      "+test=idle",
      "+test=partial",
      "+test=impair",
      "+test=spi",
      "+test=bist",
      "+test=resets",
      "+test=limits",
      "+test=review",
      "+test=boundary",
      "+test=message_race",
      "+test=message_guard"
    ]
  },
  "spec": "doc/aisrx.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aisrx/config.mk",
    "sdc": [
      "constraints/aisrx/func.sdc"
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
