source flow/common.tcl
read_physical
read_libraries
read_db $build/droute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTED TIMING
# The routed stage's parasitics come before the constraints, so that the port budgets count
# from a register picked on extracted wires.
read_parasitics $build/droute.spef
read_constraints 1
tighten_port_hold eco
read_parasitics $build/droute.spef
set hold_before [worst_slack -min -corner fast]
set setup_before [worst_slack -max -corner slow]
puts [format "eco: extracted setup %.1f ps at slow, hold %.1f ps at fast" $setup_before $hold_before]

# TIMING ECO
# The estimates before routing leave a few picoseconds to the extracted wires, so the ends
# that still miss are repaired on the routed database and only their nets are routed again.
if {$hold_before < $eco_hold_margin || $setup_before < $eco_setup_margin} {
    global_route -start_incremental
    if {$setup_before < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $build/reports/droute_drc.rpt \
        -verbose 0
}

save_stage eco
