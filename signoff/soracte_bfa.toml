include = "signoff/soracte_bfa.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/soracte_bfa/synth.v"
def = "build/soracte_bfa/final.def"
gds = "build/soracte_bfa/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched in the layout, eight of them through the lanes"
