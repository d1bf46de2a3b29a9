# Usage: the router's shell with CONGESTION_DB and CONGESTION_OUT set, on a database saved
# after global routing.
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion map: $::env(CONGESTION_DB) holds no gcell grid"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ROUTING LAYERS
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set direction [$layer getDirection]
    if {$direction ni {HORIZONTAL VERTICAL}} {
        error "congestion map: layer [$layer getName] has no preferred direction"
    }
    lappend layers $layer [string index $direction 0]
}

# GCELLS
# One line a gcell: its box in microns, then capacity and usage summed over the horizontal
# and over the vertical layers.
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set out [open $::env(CONGESTION_OUT).tmp w]
puts $out "grid [expr {[llength $xs] - 1}] [expr {[llength $ys] - 1}]"
puts $out "layers [lmap {layer direction} $layers { string cat [$layer getName] : $direction }]"
set loaded 0
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
    for {set row 0} {$row < [llength $ys] - 1} {incr row} {
        set totals {H {0 0} V {0 0}}
        foreach {layer direction} $layers {
            lassign [dict get $totals $direction] capacity usage
            dict set totals $direction [list [expr {$capacity + [$grid getCapacity $layer $column $row]}] \
                [expr {$usage + [$grid getUsage $layer $column $row]}]]
        }
        lassign [dict get $totals H] h_capacity h_usage
        lassign [dict get $totals V] v_capacity v_usage
        if {$h_capacity + $v_capacity > 0} { incr loaded }
        puts $out [format "gcell %.3f %.3f %.3f %.3f %g %g %g %g" \
            [expr {[lindex $xs $column] / $dbu}] [expr {[lindex $ys $row] / $dbu}] \
            [expr {[lindex $xs [expr {$column + 1}]] / $dbu}] [expr {[lindex $ys [expr {$row + 1}]] / $dbu}] \
            $h_capacity $h_usage $v_capacity $v_usage]
    }
}
close $out
if {$loaded == 0} {
    error "congestion map: no gcell of $::env(CONGESTION_DB) has routing capacity"
}
file rename -force $::env(CONGESTION_OUT).tmp $::env(CONGESTION_OUT)
