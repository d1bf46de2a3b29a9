# Usage: sta -no_init -exit scripts/handoff_timing.tcl, with READBACK_VIEW (block or model),
# READBACK_LIBS, READBACK_SDC and READBACK_OUT set, and for the block READBACK_NETLIST and
# READBACK_SPEF. The model is timed through a wrapper that instances the block's Liberty cell.
set view $::env(READBACK_VIEW)
set out $::env(READBACK_OUT)
set top soracte_bfa
file mkdir [file dirname $out]

# DESIGN
foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    error "handoff_timing: the first library sets the time unit to [sta::unit_scale time] s, the SDC counts in ps"
}
if {$view eq "block"} {
    read_verilog $::env(READBACK_NETLIST)
    link_design $top
    read_spef $::env(READBACK_SPEF)
} elseif {$view eq "model"} {
    set cell [sta::find_liberty_cell $top]
    if {$cell eq "NULL"} {
        error "handoff_timing: no Liberty cell $top"
    }
    set ports {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set name [$port name]
        set range ""
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend ports $name
        lappend declarations "  [get_property $port direction] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    $iterator finish
    set wrapper [file rootname $out].wrapper.v
    set file [open $wrapper w]
    puts $file "module ${top}_wrapper ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_block (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_wrapper
} else {
    error "handoff_timing: READBACK_VIEW is block or model, not $view"
}

# CONSTRAINTS
# The model's clocks are read ideal, so that the budgets count from the clock edge at its pins.
set ::clock_tree_built [expr {$view eq "block"}]
set ::SIGNOFF_MODE func
read_sdc $::env(READBACK_SDC)

# PORT GROUPS
# The worst slack of each group, direction and check, with the clock of the port's budget.
proc group_slacks {label} {
    set lines {}
    foreach group {prior cur out s_axi} {
        foreach direction {input output} flag {-from -to} role {startpoint endpoint} {
            set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
            if {![llength $ports]} continue
            foreach check {setup hold} delay {max min} {
                set worst ""
                foreach path [find_timing_paths $flag $ports -path_delay $delay -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set clock [get_name [get_property $path ${role}_clock]]
                        set where "[get_full_name [get_property $path startpoint]]\
                            [get_full_name [get_property $path endpoint]]"
                    }
                }
                if {$worst eq ""} {
                    error "handoff_timing: no $check path $flag the $group ports in the $label run"
                }
                lappend lines [format "slack %s %s %s %s %s %.3f %s" $label $group $direction $check $clock \
                    $worst $where]
            }
        }
    }
    return $lines
}

proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "handoff_timing: no arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# RESULTS
set lines {}
if {$view eq "block"} {
    lappend lines {*}[group_slacks block]

    # The register that the budgets count from, as the SDC chose it
    foreach clock {core_clk axi_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        lappend lines "reference $clock [arrival $reference $clock] [get_full_name $reference]"
    }
} else {
    lappend lines {*}[group_slacks ideal]
    set_propagated_clock [all_clocks]
    lappend lines {*}[group_slacks propagated]
}
set file [open $out.tmp w]
puts $file [join $lines \n]
close $file
file rename -force $out.tmp $out
