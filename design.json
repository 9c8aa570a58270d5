{
  "top": "raisin_voq",
  "files": [
    "rtl/raisin_voq_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/ingress_voq.sv",
    "rtl/ingress_reader.sv",
    "rtl/clock_root.sv",
    "rtl/ingress_manager.sv",
    "rtl/matcher.sv",
    "rtl/crossbar.sv",
    "rtl/egress_queue.sv",
    "rtl/reg_block.sv",
    "rtl/raisin_voq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raisin_voq_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/raisin_voq_ref_pkg.sv",
      "tb/raisin_voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=pause",
      "+test=ordering",
      "+test=enables",
      "+test=matcher",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=axi",
      "+test=pause_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/raisin_voq_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
