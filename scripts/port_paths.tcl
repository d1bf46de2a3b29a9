# Usage: sta -no_init -exit scripts/port_paths.tcl, with PORTS_LIBS, PORTS_NETLIST, PORTS_SPEF,
# PORTS_SDC, PORTS_DELAY (max or min), PORTS_LABEL and PORTS_OUT set, and CORE_PERIOD_PS for a grade.
# Writes, for each group of the top's input ports, the worst path into a register or an output
# port: its slack, its data delay, its hold buffers, and how far its capture clock arrives from
# the mean arrival that the port budgets count from. The paths themselves go to PORTS_OUT.rpt.
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design soracte_bfa
read_spef $::env(PORTS_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(PORTS_SDC)
set delay $::env(PORTS_DELAY)
if {$delay ni {max min}} {
    error "port_paths: PORTS_DELAY is $delay"
}

# PORT GROUPS
set groups {
    prior {prior_valid prior_data[*]}
    cur {cur_valid cur_data[*]}
    out_ready {out_ready}
    core_rst_n {core_rst_n}
    axi {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}
}
set means [dict create]
foreach clock {core_clk axi_clk} {
    dict set means $clock [mean_clock_arrival $clock]
}

# WORST PATHS
set lines {}
set report [open $::env(PORTS_OUT).rpt w]
foreach {group patterns} $groups {
    set paths [find_timing_paths -from [get_ports $patterns] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $paths]} {
        error "port_paths: no $delay path from the $group ports"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set buffers 0
    set points [get_property $path points]
    foreach point $points {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [string match hold* [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
            incr buffers
        }
    }
    set arrival [get_property [lindex $points end] arrival]

    # Capture clock against the mean of its clock
    set offset none
    set clock_pin [get_property $path endpoint_clock_pin]
    if {[llength $clock_pin]} {
        set clock [get_property [get_property $path endpoint_clock] full_name]
        # Setup captures on the early clock and hold on the late one.
        set edge [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
        set capture [get_property $clock_pin $edge]
        set offset [format %.1f [expr {$capture - [dict get $means $clock]}]]
    }
    lappend lines [format "%s %s %-10s slack %7.1f arrival %7.1f hold_buffers %d clock_offset %s from %s to %s" \
        $::env(PORTS_LABEL) $delay $group $slack $arrival $buffers $offset $start $end]
    puts $report "== $group"
    report_checks -from [get_ports $patterns] -path_delay $delay -group_path_count 1 -digits 1 \
        -fields {fanout slew} > $::env(PORTS_OUT).path
    set path_file [open $::env(PORTS_OUT).path]
    puts $report [read $path_file]
    close $path_file
}
file delete $::env(PORTS_OUT).path
close $report
set out [open $::env(PORTS_OUT) w]
foreach {clock mean} $means {
    puts $out [format "%s %s mean_arrival %s %.1f" $::env(PORTS_LABEL) $delay $clock $mean]
}
puts $out [join $lines \n]
puts $out end
close $out
puts [join $lines \n]
