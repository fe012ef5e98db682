{
  "top": "txlin",
  "files": [
    "build/eco1/src/rtl/txlin_pkg.sv",
    "build/eco1/src/rtl/txlin_sync.sv",
    "build/eco1/src/rtl/txlin_reset_sync.sv",
    "build/eco1/src/rtl/txlin_clock_gate.sv",
    "build/eco1/src/rtl/txlin_clock_mux.sv",
    "build/eco1/src/rtl/txlin_clock_ctrl.sv",
    "build/eco1/src/rtl/txlin_handshake.sv",
    "build/eco1/src/rtl/txlin_knot_ram.sv",
    "build/eco1/src/rtl/txlin_sample.sv",
    "build/eco1/src/rtl/txlin_input.sv",
    "build/eco1/src/rtl/txlin_core_config.sv",
    "build/eco1/src/rtl/txlin_knot_bypass.sv",
    "build/eco1/src/rtl/txlin_capture.sv",
    "build/eco1/src/rtl/txlin_engine.sv",
    "build/eco1/src/rtl/txlin_ring_node.sv",
    "build/eco1/src/rtl/txlin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "clk_mon",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_shift",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_mon_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txlin_tb",
    "files": [
      "build/eco1/src/tb/fakeregfile_32x46.sv",
      "build/eco1/src/tb/txlin_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=thermal +seed=3",
      "+test=datapath +seed=4",
      "+test=broadcast +seed=5",
      "+test=ring +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_mon +seed=8",
      "+test=reset_ring +seed=9",
      "+test=reset_min +seed=10",
      "+test=knot_pair +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/txlin_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txlin_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
