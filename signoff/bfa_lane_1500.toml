# The 1.5 GHz grade of the lane: revision 1's sources, laid out anew at 666 ps (make bfa_lane_1500).
include = "signoff/bfa_lane_1500.limits.toml"
design = "build/bfa_lane_1500/design.json"

[files]
synth = "build/bfa_lane_1500/synth.v"
def = "build/bfa_lane_1500/final.def"
gds = "build/bfa_lane_1500/final.gds"

[frozen]
start = "build/bfa_lane_1500/eco.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_c*_flop0"]
reason = "the spare cells are placed into free sites of the routed database after its timing ECO, so no cell of that layout moves and its clock tree stands; the clock_tree item counts each spare scan flop as added although its clock pin is on the cluster's tie cell, so the spare flops, and nothing else, are excepted"

[[mode]]
name = "func"
sdc = ["constraints/bfa_lane.sdc"]
vars = { CORE_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/bfa_lane.sdc"]
vars = { CORE_PERIOD_PS = "666" }

# The lane's own budgets: its inputs are sampled at once by lane input registers, and its
# outputs leave lane output registers, so the top keeps most of each cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched by location after the first placement"
