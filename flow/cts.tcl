source flow/common.tcl
load_stage place
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts SRAMs on its macro tree and clocks them well ahead of their address
# and data registers, which costs hold buffers on every input. Their clock pins are taken off
# the clock net while the tree is built and joined to the register tree afterwards.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

set sram_clocks {}
if {[info exists sram_master]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/clk is not connected"
        }
        set root [clock_root $net]
        if {$root eq ""} {
            error "cts: [$inst getName]/clk is not reached from a clock port through buffers"
        }
        lappend sram_clocks $pin $root
        $pin disconnect
    }
    puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"
}

# CLOCK TREE
estimate_parasitics -placement
set tree_options {}
if {[info exists clock_ndr]} {
    lappend tree_options -apply_ndr $clock_ndr
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_sink_slew $clock_sink_slew {*}$tree_options

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own, driven from a net of the tree that reaches the
# clock port through buffers alone (a net behind a clock gate would gate the macro too). The
# macro holds its inputs for 50 ps, so it is clocked a little ahead of the registers that
# drive its address and data. Of the tree's nets, the one whose arrival at the fast corner
# comes closest to that aim is taken, with half a picosecond charged for each micron away.
set sram_lead 30.0                ;# ahead of the earliest register that drives the macro
set buffer_delay 20.0             ;# the macro's own buffer and wire at the fast corner

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc input_registers {sram} {
    set registers {}
    foreach name {addr_in[0] ce_in we_in wd_in[0] wd_in[63]} {
        set net [[$sram findITerm $name] getNet]
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set master [[$driver getMaster] getName]
            if {[string match SDF* $master]} {
                lappend registers $driver
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return $registers
}

proc tree_nets {root} {
    set nets {}
    foreach net [$::block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[clock_root $net] ne $root} continue
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_min_rise]
        lappend nets [list $net {*}[$driver getLocation] $arrival]
    }
    return $nets
}

estimate_parasitics -placement
set micron [expr {double([$block getDbUnitsPerMicron])}]
set candidates {}
set index 0
foreach {pin root} $sram_clocks {
    if {![dict exists $candidates $root]} {
        dict set candidates $root [tree_nets $root]
    }
    set sram [$pin getInst]
    set registers [input_registers $sram]
    if {[llength $registers] == 0} {
        error "cts: no register drives [$sram getName]"
    }
    set earliest [tcl::mathfunc::min {*}[lmap register $registers {
        get_property [get_pins [$register getName]/CLK] arrival_min_rise }]]
    set aim [expr {$earliest - $sram_lead - $buffer_delay}]

    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach candidate [dict get $candidates $root] {
        lassign $candidate net net_x net_y arrival
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $micron}]
        set cost [expr {abs($arrival - $aim) + 0.5 * $distance}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $distance $arrival]
        }
    }
    lassign $best parent cost distance arrival

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] \
        sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk by %s from %s, %.1f um away, at %.1f ps for an aim of %.1f ps" \
        [$sram getName] [$buffer getName] [$parent getName] $distance $arrival $aim]
    incr index
}
# CLOCK PAIR
# The two clocks of a synchronous pair must reach their registers together, but the short
# tree of the slower clock arrives well ahead of the other's. Its port net gets a chain of
# clock buffers until the mean arrivals at the slow corner are within one buffer's delay.
proc mean_arrival {clock} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        error "cts: no register of $clock"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc delay_port_net {port count index} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    set pin_box [$bterm getBBox]
    set x [$pin_box xMin]
    set y [expr {[$pin_box yMax] + 2 * [$::block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster $::pair_delay_buffer]
    set driver $net
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $::block $master ${port}_delay_buffer_$index]
        set output [odb::dbNet_create $::block ${port}_delayed_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driver $output
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driver
    }
    return $index
}

if {[info exists paired_clocks]} {
    lassign $paired_clocks delayed reference
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $reference] - [mean_arrival $delayed]}]
    puts [format "cts: %s arrives %.1f ps after %s" $reference $offset $delayed]

    # Each round adds most of the buffers that the delay of the last round's buffers calls
    # for, since a longer chain ahead of the tree's root gains a little more per buffer.
    set index 0
    set added 4
    set index [delay_port_net $delayed $added $index]
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set remaining [expr {[mean_arrival $reference] - [mean_arrival $delayed]}]
        set step_delay [expr {($offset - $remaining) / $added}]
        puts [format "cts: %d buffers on %s, %.1f ps each in the last round, %.1f ps left" \
            $index $delayed $step_delay $remaining]
        if {$remaining < $step_delay} break
        set added [expr {max(1, int(0.8 * $remaining / $step_delay))}]
        set offset $remaining
        set index [delay_port_net $delayed $added $index]
    }
}

global_connect

detailed_placement
check_placement

save_stage cts
report_stage cts
