source flow/common.tcl
read_physical
read_libraries
read_db $build/droute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The SRAM clock nets whose pin's slew at the slow corner exceeds macro_clock_reroute_slew, where
# the settings give one
proc slow_macro_clock_nets {} {
    if {![info exists ::macro_clock_reroute_slew]} {
        return {}
    }
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" || ![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/clk]
        set slew [get_property $pin slew_max]
        if {$slew > $::macro_clock_reroute_slew} {
            set net [[$inst findITerm clk] getNet]
            puts [format "eco: SRAM clock pin %s/clk %.1f ps at slow, net %s routed again on %s" \
                [$inst getName] $slew [$net getName] $::macro_clock_reroute_layers]
            lappend nets $net
        }
    }
    return $nets
}

# ROUTED TIMING
# The routed stage's parasitics come before the constraints, so that the port budgets count
# from a register picked on extracted wires.
read_parasitics $build/droute.spef
read_constraints 1
tighten_port_hold eco
read_parasitics $build/droute.spef
set hold_before [worst_slack -min -corner fast]
set sram_clock_nets [slow_macro_clock_nets]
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

# SRAM CLOCK WIRES
# A low-power top holds each SRAM clock pin to a slew limit at the slow corner
# (macro_clock_reroute_slew in its settings). A gate's net whose pin exceeds that on the routed
# stage's extracted wires is routed again with the clock layers raised, so that its long run
# over the macro takes the thicker metal.
if {[llength $sram_clock_nets]} {
    set_routing_layers -signal $signal_layers -clock $macro_clock_reroute_layers
    global_route -start_incremental
    foreach net $sram_clock_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -output_drc $build/reports/eco_sram_clock_drc.rpt \
        -verbose 0
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

save_stage eco
