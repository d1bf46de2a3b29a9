# Ports of a span in order. A bus is written name[first:last] and runs from its first bit to
# its last.
proc span_ports {items} {
    set ports {}
    foreach item $items {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $item
        }
    }
    return $ports
}

# Line of an edge in um: the coordinate that it fixes, its value, the side on which the block
# lies (1 above or east of the line, -1 below or west of it), and where the edge starts and ends
# along the other coordinate. Spans run north or east from the start.
proc span_edge {edge width height notch_width notch_height} {
    set notch_x [expr {$width - $notch_width}]
    set notch_y [expr {$height - $notch_height}]
    switch $edge {
        west        { return [list x 0.0 1 0.0 $height] }
        east        { return [list x $width -1 0.0 $notch_y] }
        south       { return [list y 0.0 1 0.0 $width] }
        north       { return [list y $height -1 0.0 $notch_x] }
        notch_west  { return [list x $notch_x -1 $notch_y $height] }
        notch_south { return [list y $notch_y -1 $notch_x $width] }
    }
    error "pin order: unknown edge $edge"
}
