{
  "top": "mtd",
  "files": [
    "rtl/mtd_pkg.sv",
    "rtl/mtd_clock_gate.sv",
    "rtl/mtd_sync.sv",
    "rtl/mtd_reset_sync.sv",
    "rtl/mtd_history_bank.sv",
    "rtl/mtd_coef_bank.sv",
    "rtl/mtd_sine_table.sv",
    "rtl/mtd_solver.sv",
    "rtl/mtd_coef_store.sv",
    "rtl/mtd_writer.sv",
    "rtl/mtd_gate_seq.sv",
    "rtl/mtd_operand.sv",
    "rtl/mtd_lane.sv",
    "rtl/mtd_magnitude.sv",
    "rtl/mtd_result.sv",
    "rtl/mtd_regs.sv",
    "rtl/mtd_reg_bridge.sv",
    "rtl/mtd_ahb.sv",
    "rtl/mtd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fabric",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtd_tb",
    "files": [
      "tb/mtd_model.sv",
      "tb/mtd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=reset_core",
      "+test=reset_fabric,reset_fabric_bus",
      "+test=reset_both",
      "+test=errors",
      "+test=pattern,pattern_edge",
      "+test=solver",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=inhibit_ignored"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mtd_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/mtd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
