source flow/common.tcl
load_stage eco 1

# FILL
filler_placement $fill_cells
global_connect

# LAYOUT CHECKS
set placement_faults [catch {check_placement -verbose} message]
if {$placement_faults} { puts "final: $message" }
set supply_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "final: $net: $message"
        incr supply_faults
    }
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "final: unrouted net [$net getName]"
        incr unrouted
    }
}

save_stage final
write_verilog $build/final.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
set out [open $build/reports/final.rpt a]
puts $out "placement_faults $placement_faults"
puts $out "supply_faults $supply_faults"
puts $out "unrouted_nets $unrouted"
close $out
