{
  "top": "dap",
  "files": [
    "build/eco3/src/rtl/dap_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/sram_256x128.sv",
    "build/eco3/src/rtl/sram_256x64.sv",
    "build/eco3/src/rtl/secded_encode.sv",
    "build/eco3/src/rtl/secded_decode.sv",
    "build/eco3/src/rtl/dap_ingress.sv",
    "build/eco3/src/rtl/dap_lookup.sv",
    "build/eco3/src/rtl/dap_tracker.sv",
    "build/eco3/src/rtl/dap_egress.sv",
    "build/eco3/src/rtl/dap_reassign.sv",
    "build/eco3/src/rtl/dap_snoop_port.sv",
    "build/eco3/src/rtl/dap_snoop_filter_queue.sv",
    "build/eco3/src/rtl/dap_snoop_filter_write_queue.sv",
    "build/eco3/src/rtl/dap_snoop_filter.sv",
    "build/eco3/src/rtl/dap_csr.sv",
    "build/eco3/src/rtl/dap_ring_node.sv",
    "build/eco3/src/rtl/dap_ring_cdc.sv",
    "build/eco3/src/rtl/dap.sv"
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
      "build/eco3/src/tb/dap_model.sv",
      "build/eco3/src/tb/dap_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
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
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco3/src/tb/dap_model.sv",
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
