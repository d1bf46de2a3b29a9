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
 "bench": {
  "top": "bfa_tb",
  "files": [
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
   "rtl/bfa_loader.sv",
   "rtl/bfa_outq.sv",
   "rtl/bfa_regs.sv",
   "rtl/bfa_reset_tree.sv",
   "rtl/bfa_sram_256x64.sv",
   "rtl/bfa_window.sv",
   "rtl/soracte_bfa.sv",
   "sim/fakeram_256x64.v",
   "tb/bfa_model.sv",
   "tb/bfa_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.g_lane[0].u_lane",
  "plusargs": [
   "+test=workload",
   "+test=core_reset +seed=8"
  ]
 },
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
