{
  "top": "bfa_lane",
  "files": [
    "rtl/bfa_clock_gate.sv",
    "rtl/bfa_lane_dot.sv",
    "rtl/bfa_lane_argmax.sv",
    "rtl/bfa_lane_store.sv",
    "rtl/bfa_lane_fit.sv",
    "rtl/bfa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfa_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
