{
  "top": "dap",
  "files": [
    "rtl/dap_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/dap_ingress.sv",
    "rtl/dap_lookup.sv",
    "rtl/dap_tracker.sv",
    "rtl/dap_egress.sv",
    "rtl/dap_reassign.sv",
    "rtl/dap_snoop_port.sv",
    "rtl/dap_snoop_filter_queue.sv",
    "rtl/dap_snoop_filter_write_queue.sv",
    "rtl/dap_snoop_filter.sv",
    "rtl/dap_csr.sv",
    "rtl/dap_ring_node.sv",
    "rtl/dap_ring_cdc.sv",
    "rtl/dap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dap_tb",
    "files": [
      "tb/dap_model.sv",
      "tb/dap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=snoop_latency",
      "+test=permissions",
      "+test=conflicts",
      "+test=filter",
      "+test=move",
      "+test=snoop_storm",
      "+test=errors",
      "+test=stalls",
      "+test=resets",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=ring_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dap_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
