{
  "top": "mtr",
  "files": [
    "rtl/mtr_pkg.sv",
    "rtl/mtr_sync.sv",
    "rtl/mtr_reset_sync.sv",
    "rtl/mtr_clock_gate.sv",
    "rtl/mtr_sram_2p.sv",
    "rtl/mtr_meter_update.sv",
    "rtl/mtr_bank.sv",
    "rtl/mtr_ingress.sv",
    "rtl/mtr_dispatch.sv",
    "rtl/mtr_rob.sv",
    "rtl/mtr_profiles.sv",
    "rtl/mtr_timebase.sv",
    "rtl/mtr_header_pipe.sv",
    "rtl/mtr_ring_node.sv",
    "rtl/mtr_ring_access.sv",
    "rtl/mtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "mtr_tb",
    "files": [
      "tb/mtr_model.sv",
      "tb/mtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hot",
      "+test=refresh",
      "+test=ranges",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure",
      "+test=collision",
      "+test=reset_cross",
      "+test=profile_drain",
      "+test=window_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mtr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/mtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
