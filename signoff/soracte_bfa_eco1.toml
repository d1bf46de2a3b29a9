include = "signoff/soracte_bfa.limits.toml"
design = "build/soracte_bfa_eco1/design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/soracte_bfa_eco1/synth.v"
def = "build/soracte_bfa_eco1/final.def"
gds = "build/soracte_bfa_eco1/final.gds"

[frozen]
start = "build/soracte_bfa/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
except = ["spare_c000_flop0", "spare_c001_flop0"]
reason = "revision 1 is a metal-only change on the spares of release 1.2's top: every cell, fill included, stays where it was (base_layers), and the change routes on M1 to M6 and the vias V1 to V5 only. The check compares the layers that it lists, so it lists those that the change leaves as they were. The two used spare flops, and nothing else, are excepted from clock_tree: each was on its cluster's tie cell and is now a sink of a clock leaf (status_q[3] on clknet_leaf_1_axi_clk, stall_held_q on clknet_leaf_53_core_clk), which the check counts as a change of the tree; the leaves' buffers and places are unchanged"

[[mode]]
name = "func"
sdc = ["constraints/soracte_bfa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soracte_bfa.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "bfa_lane"
lef = "build/bfa_lane/views/bfa_lane.lef"
gds = "build/bfa_lane/final.gds"
lib = { slow = "build/bfa_lane/views/bfa_lane_slow.lib", typical = "build/bfa_lane/views/bfa_lane_typical.lib", fast = "build/bfa_lane/views/bfa_lane_fast.lib" }

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, since unmapped addresses read as zero and ignore writes (interface document, Registers)"

[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[4]",
    "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[12]", "s_axi_wdata[13]",
    "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
    "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
    "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
    "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "the registers are word-aligned, so the two byte-offset address bits are not decoded, and no register holds data bits 7:4 or 31:12 or anything in byte lanes 2 and 3 (interface document, Registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched in the layout, eight of them through the lanes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
