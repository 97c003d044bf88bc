{
  "top": "mtr",
  "files": [
    "build/mtr_1ghz/rtl/mtr_pkg.sv",
    "build/mtr_1ghz/rtl/mtr_sync.sv",
    "build/mtr_1ghz/rtl/mtr_reset_sync.sv",
    "build/mtr_1ghz/rtl/mtr_clock_gate.sv",
    "build/mtr_1ghz/rtl/mtr_sram_2p.sv",
    "build/mtr_1ghz/rtl/mtr_meter_update.sv",
    "build/mtr_1ghz/rtl/mtr_bank.sv",
    "build/mtr_1ghz/rtl/mtr_ingress.sv",
    "build/mtr_1ghz/rtl/mtr_dispatch.sv",
    "build/mtr_1ghz/rtl/mtr_rob.sv",
    "build/mtr_1ghz/rtl/mtr_profiles.sv",
    "build/mtr_1ghz/rtl/mtr_timebase.sv",
    "build/mtr_1ghz/rtl/mtr_header_pipe.sv",
    "build/mtr_1ghz/rtl/mtr_ring_node.sv",
    "build/mtr_1ghz/rtl/mtr_ring_access.sv",
    "build/mtr_1ghz/rtl/mtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/mtr_1ghz/tb/mtr_model.sv",
      "build/mtr_1ghz/tb/mtr_tb.sv"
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
  "model": "build/mtr_1ghz/tb/mtr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mtr_1ghz.tcl",
    "sdc": [
      "constraints/mtr_1ghz_func.sdc"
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
