# SCAN STITCH
# Top chain 4i+m runs through lane i's chain m before its top flops. No chain crosses a clock
# domain, so the AXI flops take the last chain alone. That domain holds under a tenth of a
# chain's flops, so its chain stays short and is left out of the balance; the shift takes no
# longer for it.
set block [ord::get_db_block]
set axi_chain [expr {$scan_chains - 1}]

# CLOCK DOMAINS
# A flop's clock is followed back through clock gates and buffers to its port.
proc clock_port {net} {
    set start [$net getName]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            error "scan stitch: clock net $start has no source"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan stitch: clock net $start passes $master [$driver getName]"
        }
        if {$net eq "NULL"} {
            error "scan stitch: clock net $start is open at [$driver getName]"
        }
    }
}

set domains {core_clk {} axi_clk {}}
set sources {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan stitch: [$inst getName] has no clock"
    }
    if {![dict exists $sources $clock_net]} {
        dict set sources $clock_net [clock_port $clock_net]
    }
    set port [dict get $sources $clock_net]
    if {![dict exists $domains $port]} {
        error "scan stitch: [$inst getName] is clocked from $port"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# LANE CHAINS
# The lane's stitch cuts its flops into chains of equal count, so the lengths follow from the
# flops in its routed netlist without spares.
set lane_netlist $::env(FLOW_LANE_NETLIST)
if {![file readable $lane_netlist]} {
    error "scan stitch: no lane netlist $lane_netlist"
}
set file [open $lane_netlist]
set lane_flops [regexp -all -line {^\s*SDF\w+\s} [read $file]]
close $file
set lane_master [[ord::get_db] findMaster bfa_lane]
set lane_terms [lmap term [$lane_master getMTerms] { $term getName }]
set lane_chains [llength [lsearch -all $lane_terms scan_out*]]
if {$lane_flops == 0 || $lane_chains == 0} {
    error "scan stitch: the lane has $lane_flops scan flops on $lane_chains chains"
}

set lanes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane_master} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        error "scan stitch: lane instance [$inst getName] has no lane number"
    }
    dict set lanes $lane $inst
}

# CHAIN ENDS
# Each chain starts on its scan input net or on a lane's scan output, and records where that
# start lies so that its walk begins close to it.
proc pin_centre {shape} {
    return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
        [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\]"
    }
    set lane [expr {$chain / $lane_chains}]
    set lane_chain [expr {$chain % $lane_chains}]
    if {[dict exists $lanes $lane]} {
        set inst [dict get $lanes $lane]
        set lane_in [$inst findITerm "scan_in\[$lane_chain\]"]
        if {[$lane_in getNet] ne [$scan_in getNet] || [$scan_in getNet] eq "NULL"} {
            error "scan stitch: scan_in\[$chain\] does not reach\
                [$inst getName]/scan_in\[$lane_chain\]"
        }
        set lane_out [$inst findITerm "scan_out\[$lane_chain\]"]
        set start [$lane_out getNet]
        if {$start eq "NULL"} {
            set start [odb::dbNet_create $block "[$inst getName]_scan_out_$lane_chain"]
            $lane_out connect $start
        }
        set base [expr {($lane_chain + 1) * $lane_flops / $lane_chains \
            - $lane_chain * $lane_flops / $lane_chains}]
        set location [pin_centre [$lane_out getBBox]]
    } else {
        set start [$scan_in getNet]
        if {$start eq "NULL"} {
            set start [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $start
        }
        set base 0
        set location [pin_centre [$scan_in getBBox]]
    }
    set domain [expr {$chain == $axi_chain ? "axi_clk" : "core_clk"}]
    dict set chains $chain [dict create start $start base $base location $location domain $domain]
}

# CORE CHAIN LENGTHS
# Each core flop goes to the chain that is shortest so far, lane flops counted.
set core_chains [lsearch -all -inline -not -exact [dict keys $chains] $axi_chain]
set totals {}
foreach chain $core_chains {
    dict set totals $chain [dict get $chains $chain base]
}
foreach flop [dict get $domains core_clk] {
    set shortest [lindex [lsort -stride 2 -index 1 -integer $totals] 0]
    dict incr totals $shortest
}
set longest [tcl::mathfunc::max {*}[dict values $totals]]
set least [tcl::mathfunc::min {*}[dict values $totals]]
if {$least == 0 || $longest > 1.1 * $least} {
    error "scan stitch: core chains of $least to $longest flops are not within 10%"
}

# BANDS
# The core flops are cut into horizontal bands, one a chain. The lane chains take a block of
# bands centred on the lanes' scan outputs, and the other chains the bands below and above.
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set lane_bands [lmap chain $core_chains {
    if {[dict get $chains $chain base]} { set chain } else continue
}]
set free_bands [lmap chain $core_chains {
    if {[dict get $chains $chain base]} continue else { set chain }
}]
set block_flops 0
foreach chain $lane_bands {
    incr block_flops [expr {[dict get $totals $chain] - [dict get $chains $chain base]}]
}
set lane_y 0
foreach chain $lane_bands {
    incr lane_y [lindex [dict get $chains $chain location] 1]
}
set lane_y [expr {[llength $lane_bands] ? $lane_y / [llength $lane_bands] : 0}]
set best_order $core_chains
set best_distance {}
for {set below 0} {$below <= [llength $free_bands]} {incr below} {
    set order [concat [lrange $free_bands 0 $below-1] $lane_bands [lrange $free_bands $below end]]
    set first 0
    foreach chain [lrange $free_bands 0 $below-1] {
        incr first [dict get $totals $chain]
    }
    set middle_index [expr {min($first + $block_flops / 2, [llength $core_flops] - 1)}]
    set middle [lindex $core_flops $middle_index 2]
    set distance [expr {abs($middle - $lane_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best_order $order
    }
}

set bands {}
set first 0
foreach chain $best_order {
    set count [expr {[dict get $totals $chain] - [dict get $chains $chain base]}]
    dict set bands $chain [lrange $core_flops $first [expr {$first + $count - 1}]]
    incr first $count
}
dict set bands $axi_chain [dict get $domains axi_clk]

# WALK
# A band is walked as a ring: its lower half in columns from west to east, its upper half back
# from east to west, up one column and down the next. A column's width gives about as much
# step across it as along it. The ring is opened where the links to the chain's start and to
# its scan output are shortest, since the scan ports sit mid-way along the south edge.
proc columns {flops width left ascending} {
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int(([lindex $flop 1] - $left) / $width)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$ascending} {
        set keys [lreverse $keys]
    }
    set order {}
    set reverse 0
    foreach key $keys {
        set sorted [lsort -integer -index 2 [dict get $columns $key]]
        if {$reverse} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set reverse [expr {!$reverse}]
    }
    return $order
}

proc distance {flop location} {
    return [expr {abs([lindex $flop 1] - [lindex $location 0]) \
        + abs([lindex $flop 2] - [lindex $location 1])}]
}

proc ring_walk {flops entry exit} {
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
    set column [expr {max(sqrt(3.0 * $width * $height / [llength $flops]), 500)}]
    set sorted [lsort -integer -index 2 $flops]
    set half [expr {[llength $sorted] / 2}]
    set ring [concat [columns [lrange $sorted 0 $half-1] $column $left 1] \
        [columns [lrange $sorted $half end] $column $left 0]]

    set best {}
    foreach order [list $ring [lreverse $ring]] {
        set count [llength $order]
        for {set index 0} {$index < $count} {incr index} {
            set last [lindex $order [expr {($index + $count - 1) % $count}]]
            set cost [expr {[distance [lindex $order $index] $entry] + [distance $last $exit]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $order $index]
            }
        }
    }
    lassign $best cost order index
    return [concat [lrange $order $index end] [lrange $order 0 $index-1]]
}

# STITCH
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [dict get $bands $chain]
    if {[llength $band] == 0} {
        error "scan stitch: chain $chain gets no top flops"
    }
    set previous [dict get $chains $chain start]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        error "scan stitch: no port scan_out\[$chain\]"
    }
    set exit [pin_centre [$scan_out getBBox]]
    foreach flop [ring_walk $band [dict get $chains $chain location] $exit] {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Chain output: the RTL ties it low, so its tie goes and the port moves to the last QN.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && $old_net ne $previous && [llength [$old_net getBTerms]] == 0} {
        set loads [lmap iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} continue else { set iterm }
        }]
        if {[llength $loads] == 0} {
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
    }
    set base [dict get $chains $chain base]
    lappend lengths [list $chain [dict get $chains $chain domain] $base [llength $band] \
        [expr {$base + [llength $band]}]]
}

# REPORT
set report [open $build/reports/place.scan.rpt w]
puts $report [format "%-6s %-9s %6s %6s %6s" chain clock lane top total]
foreach row $lengths {
    puts $report [format "%-6s %-9s %6d %6d %6d" {*}$row]
}
close $report
puts "scan stitch: chains of [join [lmap row $lengths { lindex $row 4 }] {, }] flops,\
    chain $axi_chain on axi_clk"
