# Usage: sta -no_init -exit scripts/endpoint_slack.tcl, with SLACK_LIBS, SLACK_NETLIST, SLACK_SPEF,
# SLACK_SDC, SLACK_MODE, SLACK_LABEL, SLACK_PINS and SLACK_OUT set. Writes the worst setup and hold
# slack at each named pin (none where no path ends there), in one mode at the corner of the libraries given.
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design soracte_bfa
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SLACK_MODE)
read_sdc $::env(SLACK_SDC)

set lines {}
foreach name $::env(SLACK_PINS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "endpoint_slack: no pin $name"
    }
    set slacks {}
    foreach delay {max min} {
        # Case analysis leaves no path to a scan input in func, nor to a data input in shift.
        set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend slacks none
            continue
        }
        lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
    lappend lines "$::env(SLACK_LABEL) $::env(SLACK_MODE) $name [join $slacks { }]"
}
set out [open $::env(SLACK_OUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
