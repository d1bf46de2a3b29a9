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

# Where a macro's clock comes through a clock gate of its own (macro_gate_masters in the
# settings), the gate's clock pin is taken off the tree in its place, and the gate joins the
# register tree afterwards beside the macro.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set sram_clocks {}
set sram_gates {}
if {[info exists sram_master]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/clk is not connected"
        }
        if {[info exists macro_gate_masters]} {
            set gate [net_driver $net]
            if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
                error "cts: [$inst getName]/clk is not driven by a clock gate"
            }
            if {[llength [$net getITerms]] != 2} {
                error "cts: the clock gate [$gate getName] drives more than [$inst getName]/clk"
            }
            set gate_pin [$gate findITerm CLK]
            set root [clock_root [$gate_pin getNet]]
            if {$root eq ""} {
                error "cts: [$gate getName]/CLK is not reached from a clock port through buffers"
            }
            lappend sram_gates $inst $gate $root
            $gate_pin disconnect
            continue
        }
        set root [clock_root $net]
        if {$root eq ""} {
            error "cts: [$inst getName]/clk is not reached from a clock port through buffers"
        }
        lappend sram_clocks $pin $root
        $pin disconnect
    }
    if {[llength $sram_gates] > 0} {
        puts "cts: [expr {[llength $sram_gates] / 3}] SRAM clock gates taken off the tree"
    } else {
        puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"
    }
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
        set output [get_pins [$driver getName]/Y]
        lappend nets [list $net {*}[$driver getLocation] [get_property $output arrival_min_rise] \
            [get_property $output arrival_max_rise]]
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
# SRAM CLOCK GATES ON THE REGISTER TREE
# Each gate goes beside its macro's clock pin, in the place of the macro's own buffer, and is
# sized for the pin's slew at the slow corner: the first of macro_gate_masters whose slew there
# is within macro_gate_slew is kept. Its tap keeps the macro's lead over the registers that
# drive its inputs at both corners, since the gate's delay grows more from the fast corner to
# the slow one than the tree's stages do: at the fast corner the lead is sram_lead, at the
# slow one sram_lead scaled by the tree's own growth from the fast corner to the slow one, to
# which half the weight is given. Both aims count the gate's own delay at that corner.
proc pin_center {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_taps {candidates x y aim_fast aim_slow count} {
    set micron [expr {double([$::block getDbUnitsPerMicron])}]
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net net_x net_y fast slow
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $micron}]
        lappend ranked [list $net [expr {abs($fast - $aim_fast) + 0.5 * abs($slow - $aim_slow) + 0.25 * $distance}]]
    }
    return [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]]
}

# The lead that a tap gives is measured: the tap's own arrival leaves out the wire to the gate
# and the gate's answer to that wire's slew, which took up to 25 ps of the lead.
proc macro_lead {sram_pin gate_pin earliest_fast earliest_slow} {
    estimate_parasitics -placement
    return [list [expr {$earliest_fast - [get_property $sram_pin arrival_min_rise]}] \
        [expr {$earliest_slow - [get_property $sram_pin arrival_max_rise]}]]
}

# The tap buffer goes beside the driver of the tree's net that it takes.
proc tap_at {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $buffer setLocation {*}[[net_driver $net] getLocation]
    $buffer setPlacementStatus PLACED
}

# Rows stop short of some macros' clock pins, so the gates are legalized before they are sized.
set tap_trials 32
set index 0
foreach {sram gate root} $sram_gates {
    lassign [pin_center [$sram findITerm clk]] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
}
if {[llength $sram_gates] > 0} {
    detailed_placement
}

foreach {sram gate root} $sram_gates {
    if {![dict exists $candidates $root]} {
        dict set candidates $root [tree_nets $root]
    }
    set registers [input_registers $sram]
    if {[llength $registers] == 0} {
        error "cts: no register drives [$sram getName]"
    }
    set clock_pins [lmap register $registers { get_pins [$register getName]/CLK }]
    set earliest_fast [tcl::mathfunc::min {*}[lmap pin $clock_pins { get_property $pin arrival_min_rise }]]
    set earliest_slow [tcl::mathfunc::min {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
    set lead_slow [expr {$sram_lead * $earliest_slow / $earliest_fast}]

    # A buffer of its own at the tap drives the wire to the gate, so that the tree's net takes
    # one input pin and no long wire. Taps on the tree's upper nets without it slowed their
    # subtrees and moved the port registers' mean arrival at SS by 25 ps.
    lassign [pin_center [$gate findITerm CLK]] x y
    set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_tap_buffer] sram_gate_tap_$index]
    set tap_net [odb::dbNet_create $block sram_gate_clock_$index]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $tap_net
    [$gate findITerm CLK] connect $tap_net
    set tap_input [$tap_buffer findITerm A]
    incr index

    set first [lindex [gate_taps [dict get $candidates $root] $x $y [expr {$earliest_fast - $sram_lead}] \
        [expr {$earliest_slow - $lead_slow}] 1] 0 0]
    tap_at $tap_buffer $first

    set macro_pin [get_pins [$sram getName]/clk]
    set gate_pin [get_pins [$gate getName]/CLK]
    set kept ""
    foreach master $macro_gate_masters {
        $gate swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set slew [get_property $macro_pin slew_max_rise]
        if {$slew <= $macro_gate_slew} {
            set kept $master
            break
        }
    }
    # Where no gate meets the aim, as at the north SRAMs, whose clock pins stand 44 um above the
    # nearest row, the largest gate stays.
    if {$kept eq ""} {
        set kept [lindex $macro_gate_masters end]
        puts [format "cts: no gate of {%s} drives %s/clk within %.1f ps at the slow corner, %s gives %.1f ps" \
            $macro_gate_masters [$sram getName] $macro_gate_slew $kept $slew]
    }
    set tap_pin [get_pins [$tap_buffer getName]/A]
    set delay_fast [expr {[get_property $macro_pin arrival_min_rise] - [get_property $tap_pin arrival_min_rise]}]
    set delay_slow [expr {[get_property $macro_pin arrival_max_rise] - [get_property $tap_pin arrival_max_rise]}]
    set aim_fast [expr {$earliest_fast - $sram_lead - $delay_fast}]
    set aim_slow [expr {$earliest_slow - $lead_slow - $delay_slow}]

    # The best few taps by their own arrival are tried, and the one whose measured leads come
    # closest to the aims is kept.
    set best {}
    foreach tap [gate_taps [dict get $candidates $root] $x $y $aim_fast $aim_slow $tap_trials] {
        set net [lindex $tap 0]
        tap_at $tap_buffer $net
        lassign [macro_lead $macro_pin $gate_pin $earliest_fast $earliest_slow] lead_fast lead_measured_slow
        set cost [expr {abs($lead_fast - $sram_lead) + 0.5 * abs($lead_measured_slow - $lead_slow)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $lead_fast $lead_measured_slow]
        }
    }
    lassign $best parent cost lead_fast lead_measured_slow
    tap_at $tap_buffer $parent
    estimate_parasitics -placement
    set slew [get_property $macro_pin slew_max_rise]
    lassign [$tap_buffer getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([$block getDbUnitsPerMicron])}]
    puts [format "cts: %s/clk by %s (%s, %.1f ps at the slow corner) and %s from %s, %.1f um away;\
        tap to pin %.1f/%.1f ps, lead %.1f/%.1f ps for aims of %.1f/%.1f ps (fast/slow)" \
        [$sram getName] [$gate getName] $kept $slew [$tap_buffer getName] [$parent getName] $distance \
        $delay_fast $delay_slow $lead_fast $lead_measured_slow $sram_lead $lead_slow]
}


# LANE CLOCK LAG
# Where lane_clock_lag is set, in ps at the slow corner for every lane, or as a dict of lane
# instances and their lags, each lane's clock pin is fed through a chain of lane_clock_lag_buffer
# cells beside the pin until it arrives at least that much later than the tree gave it. The lanes' registers are then clocked later against the top's, which
# the top's port inputs into the lanes take as setup margin and the lanes' outputs into the top
# give up. The tree builder balances a lane from its view's insertion delay and takes no
# latency asked for at a pin, so the chain goes in after the tree, ahead of timing repair.
proc lane_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

if {[info exists lane_clock_lag]} {
    set_propagated_clock [all_clocks]
    set lag_master [[ord::get_db] findMaster $lane_clock_lag_buffer]
    set lag_index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master} continue
        # The database escapes the brackets of the instance's name.
        set lane [string map {\\ ""} [$inst getName]]
        if {[llength $lane_clock_lag] == 1} {
            set lag $lane_clock_lag
        } elseif {[dict exists $lane_clock_lag $lane]} {
            set lag [dict get $lane_clock_lag $lane]
        } else {
            error "cts: lane_clock_lag names no lag for $lane"
        }
        set iterm [lane_clock_pin $inst]
        if {$iterm eq "NULL"} {
            error "cts: [$inst getName] has no clock pin on a clock net"
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        estimate_parasitics -placement
        set before [get_property $pin arrival_max_rise]
        lassign [pin_center $iterm] x y
        set added 0
        set arrival $before
        while {$arrival - $before < $lag} {
            if {$added == 8} {
                error [format "cts: 8 buffers delay %s by %.1f ps, short of %.1f ps" \
                    [$inst getName] [expr {$arrival - $before}] $lag]
            }
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block $lag_master lane_clock_lag_$lag_index]
            set output [odb::dbNet_create $block lane_clock_lagged_$lag_index]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm disconnect
            $iterm connect $output
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            incr lag_index
            incr added
            estimate_parasitics -placement
            set arrival [get_property $pin arrival_max_rise]
        }
        puts [format "cts: %s/%s lags %.1f ps at the slow corner behind %d %s, for an aim of %.1f ps" \
            [$inst getName] [[$iterm getMTerm] getName] [expr {$arrival - $before}] $added \
            $lane_clock_lag_buffer $lag]
    }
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
