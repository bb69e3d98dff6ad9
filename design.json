{
  "top": "realgar_msu",
  "files": [
    "rtl/msu_rst_sync.v",
    "rtl/msu_sram_64x21.v",
    "rtl/msu_sram_256x32.v",
    "rtl/msu_ptr_bank.v",
    "rtl/msu_col_bank.v",
    "rtl/msu_be.v",
    "rtl/msu_xbar.v",
    "rtl/msu_spill_walk.v",
    "rtl/msu_spill_describe.v",
    "rtl/msu_spill_expand.v",
    "rtl/msu_spill_gather.v",
    "rtl/msu_spill_buffer.v",
    "rtl/msu_spill_pack.v",
    "rtl/msu_spill.v",
    "rtl/msu_refill_parser.v",
    "rtl/msu_refill_entry.v",
    "rtl/msu_refill_color.v",
    "rtl/msu_refill.v",
    "rtl/msu_bist.v",
    "rtl/msu_cmd.v",
    "rtl/msu_regs.v",
    "rtl/realgar_msu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "realgar_msu_tb",
    "files": [
      "tb/realgar_msu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=spill_cases",
      "+test=refill_cases",
      "+test=backpressure",
      "+test=conflicts",
      "+test=bist",
      "+test=bist_fault +ram_fault=g_col[5] +ram_fault_ns=20000",
      "+test=bist_fault +ram_fault=u_macro",
      "+test=bist_busy",
      "+test=reset_core,reset_spill,reset_bist",
      "+test=reset_regs",
      "+test=axi_map"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msu_model.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
