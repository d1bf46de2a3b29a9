# NOTCH ROUTING BLOCKAGES
# A pin on a notch edge would touch the blockage of its layer, so in front of each pin and
# beside it the blockage steps back by the layer's spacing to a wide shape, which also clears
# its end-of-line and corner rules. On M4 the pins' steps merge into one strip along their
# span, across the layer's direction, so no wire can run along it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch_x [dbu [expr {$die_width - [lindex $notch_size 0]}]]
set notch_y [dbu [expr {$die_height - [lindex $notch_size 1]}]]
set die_x [dbu $die_width]
set die_y [dbu $die_height]

proc notch_pin_spans {layer clearance} {
    set west {}
    set south {}
    foreach bterm [$::block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                if {[$box xMax] == $::notch_x && [$box yMin] >= $::notch_y} {
                    lappend west [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                } elseif {[$box yMax] == $::notch_y && [$box xMin] >= $::notch_x} {
                    lappend south [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    return [list [lsort -integer -index 0 $west] [lsort -integer -index 0 $south]]
}

# Pieces of a strip from start to end, without the given spans
proc strip_pieces {start end spans} {
    set pieces {}
    foreach span $spans {
        lassign $span a b
        if {$a > $start} { lappend pieces [list $start $a] }
        set start [expr {max($start, $b)}]
    }
    if {$start < $end} { lappend pieces [list $start $end] }
    return $pieces
}

proc notch_obstruction {layer x0 y0 x1 y1} {
    odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1
}

foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $name]
    if {![dict exists $notch_pin_clearance $name]} continue
    set clearance [dbu [dict get $notch_pin_clearance $name]]
    lassign [notch_pin_spans $layer $clearance] west south
    if {![llength $west] && ![llength $south]} continue
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $layer} { odb::dbObstruction_destroy $obstruction }
    }
    set west_depth [expr {[llength $west] ? $clearance : 0}]
    set south_depth [expr {[llength $south] ? $clearance : 0}]
    notch_obstruction $layer [expr {$notch_x + $west_depth}] [expr {$notch_y + $south_depth}] $die_x $die_y
    if {$west_depth} {
        foreach piece [strip_pieces $notch_y $die_y $west] {
            notch_obstruction $layer $notch_x [lindex $piece 0] [expr {$notch_x + $west_depth}] [lindex $piece 1]
        }
    }
    if {$south_depth} {
        foreach piece [strip_pieces [expr {$notch_x + $west_depth}] $die_x $south] {
            notch_obstruction $layer [lindex $piece 0] $notch_y [lindex $piece 1] [expr {$notch_y + $south_depth}]
        }
    }
}
