source flow/common.tcl
source flow/eco1_netlist.tcl
read_physical
read_libraries
read_db $::env(FLOW_ECO_BASE)/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc pin_of {reference} {
    set slash [string last / $reference]
    set inst [$::block findInst [string range $reference 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco1: no instance for $reference" }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco1: no pin $reference" }
    return $iterm
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock whose root tree drives a flop's clock pin, from the leaf net's name.
proc leaf_clock {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] - clock]} { return $clock }
    return ""
}

# BASE
set cells_before {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend cells_before [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
foreach {signal reference master} $eco_base_signals {
    set iterm [pin_of $reference]
    if {[[[$iterm getInst] getMaster] getName] ne $master} {
        error "eco1: $reference is not a $master, so the base is not release 1.2's top"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco1: $reference drives no net" }
    set signal_net($signal) $net
}

global_route -start_incremental
set lost {}
set gained {}

# GATES
foreach {reference signal} $eco_pins {
    set iterm [pin_of $reference]
    set old [$iterm getNet]
    if {[info exists signal_net($signal)]} {
        set net $signal_net($signal)
    } else {
        set net [$block findNet $signal]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $signal]
            $net setSigType SIGNAL
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend lost $old
    }
    $iterm connect $net
    lappend gained $net
}

# CLOCKS
# A used flop hangs on the nearest leaf net of its clock's root tree that stays within the
# tree builder's largest leaf of that clock, so no leaf grows beyond what the tree was sized for.
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] - clock]} continue
    set sinks [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
    dict lappend leaves $clock [list $net $sinks]
}
foreach {flop register clock} $eco_flops {
    set largest 0
    foreach leaf [dict get $leaves $clock] {
        set largest [expr {max($largest, [llength [lindex $leaf 1]])}]
    }
    set point [pin_point [pin_of $flop/CLK]]
    set best ""
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net sinks
        if {[llength $sinks] + 1 > $largest} continue
        foreach sink $sinks {
            set reach [distance $point [pin_point $sink]]
            if {$best eq "" || $reach < [lindex $best 1]} { set best [list $net $reach [llength $sinks]] }
        }
    }
    if {$best eq ""} { error "eco1: no leaf of $clock can take $flop" }
    lassign $best net reach count
    puts [format "eco1: %s (%s) on %s, %d sinks before (largest %d), nearest sink %.2f um" \
        $flop $register [$net getName] $count $largest [expr {double($reach) / $::dbu}]]
    set clock_pin [pin_of $flop/CLK]
    lappend lost [$clock_pin getNet]
    lappend gained $net
    $clock_pin disconnect
    $clock_pin connect $net
}

# SCAN
# Each used flop enters the chain in front of the nearest chain flop of its clock, and takes
# that flop's scan enable.
foreach {flop register clock} $eco_flops {
    set point [pin_point [pin_of $flop/CLK]]
    set best ""
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        if {[leaf_clock $clock_pin] ne $clock} continue
        set reach [distance $point [pin_point $clock_pin]]
        if {$best eq "" || $reach < [lindex $best 1]} { set best [list $inst $reach] }
    }
    if {$best eq ""} { error "eco1: no chain flop of $clock near $flop" }
    set next [lindex $best 0]
    set link [[$next findITerm SI] getNet]
    set enable [[$next findITerm SE] getNet]
    set output [[pin_of $flop/QN] getNet]
    foreach {pin net} [list SI $link SE $enable] {
        set iterm [pin_of $flop/$pin]
        lappend lost [$iterm getNet]
        lappend gained $net
        $iterm disconnect
        $iterm connect $net
    }
    set next_in [$next findITerm SI]
    $next_in disconnect
    $next_in connect $output
    lappend lost $link
    lappend gained $output
    puts [format "eco1: %s in the chain ahead of %s (%.2f um), scan enable %s" \
        $flop [$next getName] [expr {double([lindex $best 1]) / $::dbu}] [$enable getName]]
}

# ROUTING
# A net that lost a pin is routed again whole. A net that only gained pins keeps its wires, and
# the router adds the branches, so the long nets and clock leaves that the change reads keep
# their upper-layer wiring.
set rerouted {}
foreach net [lsort -unique $lost] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
set branched [lmap net [lsort -unique $gained] {
    expr {[lsearch -exact $lost $net] < 0 ? [$net getName] : [continue]}}]
puts "eco1: [llength $rerouted] nets routed again: [join $rerouted { }]"
puts "eco1: [llength $branched] nets with new branches: [join $branched { }]"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build/reports/droute_drc.rpt \
    -verbose 0

# CELLS UNCHANGED
set cells_after {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend cells_after [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
if {[lsort $cells_before] ne [lsort $cells_after]} {
    error "eco1: a cell was added, removed, moved or resized"
}

# LAYOUT CHECKS
set placement_faults [catch {check_placement -verbose} message]
if {$placement_faults} { puts "eco1: $message" }
set supply_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "eco1: $net: $message"
        incr supply_faults
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "eco1: unrouted net [$net getName]"
        incr unrouted
    }
}

save_stage final
write_verilog $build/final.v

set out [open $build/reports/final.checks w]
puts $out "placement_faults $placement_faults"
puts $out "supply_faults $supply_faults"
puts $out "unrouted_nets $unrouted"
puts $out "cells_changed 0"
close $out
