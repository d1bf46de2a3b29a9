{
  "top": "soracte_bfa",
  "files": [
    "rtl/bfa_clock_gate.sv",
    "rtl/bfa_dispatch.sv",
    "rtl/bfa_dispatch_reads.sv",
    "rtl/bfa_emb_ring.sv",
    "rtl/bfa_gather.sv",
    "rtl/bfa_gather_adder.sv",
    "rtl/bfa_gather_axis.sv",
    "rtl/bfa_gather_blend.sv",
    "rtl/bfa_gather_compress.sv",
    "rtl/bfa_gather_group.sv",
    "rtl/bfa_gather_north.sv",
    "rtl/bfa_gather_south.sv",
    "rtl/bfa_gather_term.sv",
    "rtl/bfa_gather_weight.sv",
    "rtl/bfa_lane.sv",
    "rtl/bfa_lane_argmax.sv",
    "rtl/bfa_lane_dot.sv",
    "rtl/bfa_lane_fit.sv",
    "rtl/bfa_lane_store.sv",
    "rtl/bfa_loader.sv",
    "rtl/bfa_outq.sv",
    "rtl/bfa_regs.sv",
    "rtl/bfa_reset_tree.sv",
    "rtl/bfa_sram_256x64.sv",
    "rtl/bfa_window.sv",
    "rtl/soracte_bfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axi_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bfa_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "tb/bfa_model.sv",
      "tb/bfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=backpressure +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=blips +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ego +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=frames +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=sync +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=loader +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=axi_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=registers +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bfa_model.sv",
  "macros": [
    "fakeram_256x64",
    "bfa_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/soracte_bfa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
