source flow/common.tcl
# Port budgets now count from the tree's mean arrival, so the constraints are read with the
# tree built.
load_stage cts 1
tighten_port_hold repair

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage repair
report_stage repair
