source flow/common.tcl

# The base is the same layout without its spares, from which the top's implementation views
# of a block are written.
set from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "spares"}]
set stage [expr {[info exists ::env(FLOW_FINAL_STAGE)] ? $::env(FLOW_FINAL_STAGE) : "final"}]
load_stage $from 1

# FILL
filler_placement $fill_cells
global_connect

# LAYOUT CHECKS
set placement_faults [catch {check_placement -verbose} message]
if {$placement_faults} { puts "$stage: $message" }
set supply_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "$stage: $net: $message"
        incr supply_faults
    }
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "$stage: unrouted net [$net getName]"
        incr unrouted
    }
}

save_stage $stage
write_verilog $build/$stage.v

set out [open $build/reports/$stage.checks w]
puts $out "placement_faults $placement_faults"
puts $out "supply_faults $supply_faults"
puts $out "unrouted_nets $unrouted"
close $out
