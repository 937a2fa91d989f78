{
  "top": "bir_slice",
  "files": [
    "rtl/bir_pkg.sv",
    "rtl/bir_sync.sv",
    "rtl/bir_reset_sync.sv",
    "rtl/bir_clock_gate.sv",
    "rtl/bir_sram_256x64.sv",
    "rtl/bir_route_table.sv",
    "rtl/bir_regs.sv",
    "rtl/bir_ahb_slave.sv",
    "rtl/bir_blk_split.sv",
    "rtl/bir_blk_merge.sv",
    "rtl/bir_link_rx.sv",
    "rtl/bir_bank_arb.sv",
    "rtl/bir_req_xbar.sv",
    "rtl/bir_bank.sv",
    "rtl/bir_rsp_xbar.sv",
    "rtl/bir_link_tx.sv",
    "rtl/bir_slice.sv"
  ],
  "inc": [],
  "defines": [
    "BIR_BLOCK_BI"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bir_slice_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "tb/bir_ref_model.sv",
      "tb/bir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [
      "BIR_BLOCK_BI"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=verdicts",
      "+test=errors",
      "+test=credits",
      "+test=backpressure",
      "+test=routing",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ordering",
      "+test=stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bir_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/bir_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
