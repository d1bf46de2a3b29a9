source flow/common.tcl
load_stage eco 1
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER
# Enough for a compare bit, an adder bit, a 2:1 mux and a register bit. Each input is tied
# through one of the cluster's own tie cells and each output is left open. The flop's clock,
# scan enable and scan input are tied low, so it stays out of the clock tree and the chains.
set spare_gates {
    flop SDFHx1  1 lo0
    inv  INVx2   2 lo0
    buf  BUFx2   1 lo0
    nand NAND2x1 3 hi
    nor  NOR2x1  2 lo1
    aoi  AOI22x1 1 hi
    oai  OAI21x1 1 hi
    xor  XOR2x1  1 lo1
    xnor XNOR2x1 1 lo1
}
set spare_ties {lo0 TIELOx1 lo1 TIELOx1 hi TIEHIx1}
set spare_flavour ASAP7_75t_L

proc spare_master {name} {
    set master [$::db findMaster ${name}_$::spare_flavour]
    if {$master eq "NULL"} { error "spares: no cell ${name}_$::spare_flavour" }
    return $master
}

# FREE SITES
# Each row keeps its free stretches in database units. Placed cells, macros, hard blockages
# and fences count as taken.
set row_pieces {}
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set index [llength $row_pieces]
    lappend row_pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site_width [$row getOrient]]
    dict lappend rows_at [$box yMin] $index
    set taken($index) {}
}
set row_height [expr {[lindex $row_pieces 0 3] - [lindex $row_pieces 0 1]}]

proc take_box {x0 y0 x1 y1} {
    dict for {y indexes} $::rows_at {
        if {$y >= $y1 || $y + $::row_height <= $y0} continue
        foreach index $indexes {
            lassign [lindex $::row_pieces $index] px0 - px1
            if {$x1 <= $px0 || $x0 >= $px1} continue
            lappend ::taken($index) [list [expr {max($x0, $px0)}] [expr {min($x1, $px1)}]]
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

set free_sites 0
foreach index [lsort -integer [array names taken]] {
    lassign [lindex $row_pieces $index] px0 - px1
    set gaps {}
    set start $px0
    foreach span [lsort -integer -index 0 $taken($index)] {
        lassign $span a b
        if {$a > $start} { lappend gaps [list $start $a] }
        set start [expr {max($start, $b)}]
    }
    if {$start < $px1} { lappend gaps [list $start $px1] }
    set free($index) $gaps
    foreach gap $gaps { incr free_sites [expr {[lindex $gap 1] - [lindex $gap 0]}] }
}
puts [format "spares: %.1f um2 of free sites before the spares" \
    [expr {$free_sites * double($row_height) / $dbu / $dbu}]]

# The free stretch nearest a point that takes a cell of this width, within reach in y
proc nearest_slot {x y width reach} {
    set best {}
    set best_cost inf
    dict for {row_y indexes} $::rows_at {
        set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$dy > $reach || $dy >= $best_cost} continue
        foreach index $indexes {
            lassign [lindex $::row_pieces $index] px0 - px1 - site
            if {$px1 < $x - $reach - $width || $px0 > $x + $reach} continue
            set gap_index 0
            foreach gap $::free($index) {
                lassign $gap a b
                if {$b - $a >= $width && $b >= $x - $reach - $width && $a <= $x + $reach} {
                    set want [expr {$x - $width / 2}]
                    set cx [expr {min(max($want, $a), $b - $width)}]
                    set cx [expr {$px0 + (($cx - $px0) / $site) * $site}]
                    if {$cx < $a} { incr cx $site }
                    if {$cx + $width <= $b} {
                        set cost [expr {abs($cx + $width / 2 - $x) + $dy}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best [list $index $gap_index $cx $row_y]
                        }
                    }
                }
                incr gap_index
            }
        }
    }
    return $best
}

proc take_slot {slot width} {
    lassign $slot index gap_index x
    lassign [lindex $::free($index) $gap_index] a b
    set pieces {}
    if {$x > $a} { lappend pieces [list $a $x] }
    if {$x + $width < $b} { lappend pieces [list [expr {$x + $width}] $b] }
    set ::free($index) [lreplace $::free($index) $gap_index $gap_index {*}$pieces]
}

# CLUSTERS
# A cluster's cells go into the free sites nearest its anchor, the flop first. Each cluster
# is created with its tie nets at once, so the placement of the next one sees it. Beside the
# port registers at the west edge the rows are full, and the flop may have to go 24 um away.
set clusters {}
set spare_area 0
proc place_cluster {x y} {
    set number [llength $::clusters]
    set cells {}
    foreach {kind name count tie} $::spare_gates {
        for {set k 0} {$k < $count} {incr k} { lappend cells [list ${kind}$k $name $tie] }
    }
    foreach {tie name} $::spare_ties { lappend cells [list tie_$tie $name {}] }

    set placed {}
    foreach cell $cells {
        lassign $cell suffix name
        set master [spare_master $name]
        set width [$master getWidth]
        set slot {}
        foreach reach {3000 6000 12000 24000} {
            set slot [nearest_slot $x $y $width $reach]
            if {$slot ne ""} break
        }
        if {$slot eq ""} {
            error [format "spares: no room for %s near (%.2f, %.2f)" $name [expr {$x / double($::dbu)}] \
                [expr {$y / double($::dbu)}]]
        }
        take_slot $slot $width
        lappend placed [list {*}$cell $master {*}$slot]
    }

    set prefix [format "spare_c%03d" $number]
    foreach {tie name} $::spare_ties {
        set net($tie) [odb::dbNet_create $::block ${prefix}_$tie]
    }
    set box {}
    foreach cell $placed {
        lassign $cell suffix name tie master index - cx row_y
        set inst [odb::dbInst_create $::block $master ${prefix}_$suffix]
        $inst setOrient [lindex $::row_pieces $index 5]
        $inst setLocation $cx $row_y
        $inst setPlacementStatus PLACED
        set ::spare_area [expr {$::spare_area + [$master getWidth] * [$master getHeight]}]
        set tie_cell [string match tie_* $suffix]
        if {$tie_cell} { set tie [string range $suffix 4 end] }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq ($tie_cell ? "OUTPUT" : "INPUT")} { $iterm connect $net($tie) }
        }
        set x1 [expr {$cx + [$master getWidth]}]
        set y1 [expr {$row_y + [$master getHeight]}]
        if {$box eq ""} {
            set box [list $cx $row_y $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $cx)}] [expr {min($by0, $row_y)}] [expr {max($bx1, $x1)}] \
                [expr {max($by1, $y1)}]]
        }
    }
    lappend ::clusters $box
    return $box
}

# ANCHORS
# A grid at the level's pitch over the core. A grid point off the rows moves to the nearest
# row within half a pitch, else it is dropped.
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {hypot($dx, $dy)}]
}

set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set edge_margin [expr {round(1.0 * $dbu)}]
set anchors {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set best {}
        set best_distance inf
        foreach piece $row_pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 - $px0 < 2 * $edge_margin} continue
            set box [list [expr {$px0 + $edge_margin}] $py0 [expr {$px1 - $edge_margin}] $py1]
            set distance [box_distance $x $y $box]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list [expr {min(max($x, $px0 + $edge_margin), $px1 - $edge_margin)}] \
                    [expr {($py0 + $py1) / 2}]]
            }
        }
        if {$best_distance <= $pitch / 2} { lappend anchors $best }
    }
}
foreach anchor $anchors {
    place_cluster {*}$anchor
}

# COVERAGE
# Every stretch of row lies within the reach of a cluster. A point beyond it gets a cluster of
# its own, the farthest point first.
set reach [expr {$spare_reach * $dbu}]
set samples {}
set step [expr {round(1.0 * $dbu)}]
foreach piece $row_pieces {
    lassign $piece px0 py0 px1 py1
    set sy [expr {($py0 + $py1) / 2}]
    for {set sx [expr {$px0 + $step / 2}]} {$sx < $px1} {incr sx $step} {
        lappend samples $sx $sy
    }
}
set nearest {}
foreach {sx sy} $samples {
    set d inf
    foreach box $clusters { set d [expr {min($d, [box_distance $sx $sy $box])}] }
    lappend nearest $d
}
set added 0
while 1 {
    set worst -1
    set worst_at {}
    set position 0
    foreach {sx sy} $samples {
        set d [lindex $nearest $position]
        if {$d > $worst} {
            set worst $d
            set worst_at [list $sx $sy]
        }
        incr position
    }
    if {$worst <= $reach} break
    set box [place_cluster {*}$worst_at]
    incr added
    set position 0
    foreach {sx sy} $samples {
        lset nearest $position [expr {min([lindex $nearest $position], [box_distance $sx $sy $box])}]
        incr position
    }
}

set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d clusters (%d on the grid of %.1f um, %d added), farthest row point %.2f um" \
    [llength $clusters] [llength $anchors] $spare_pitch $added [expr {$worst / $dbu}]]
puts [format "spares: %.2f um2 of %.1f um2 standard-cell area, %.2f%%" \
    [expr {$spare_area / double($dbu) / $dbu}] [expr {$cell_area / double($dbu) / $dbu}] \
    [expr {100.0 * $spare_area / $cell_area}]]

# ROUTING
# Only the tie nets are new, so the router keeps every other wire where it can.
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build/reports/droute_drc.rpt \
    -verbose 0

save_stage spares
report_stage spares 0
