# Usage: tclsh scripts/pin_spans.tcl SETTINGS WIDTH HEIGHT
# Prints each pin span of a level's settings as the floorplan reads it, then its ports in order.
lassign $argv settings width height
source $settings
source [file join [file dirname [info script]] .. flow pin_order.tcl]
if {![info exists pin_spans] || ![llength $pin_spans]} {
    puts stderr "pin_spans: $settings gives no pin spans"
    exit 1
}
set notch_dimensions [expr {[info exists notch_size] ? $notch_size : {0 0}}]
foreach span $pin_spans {
    lassign $span edge offset pitch layer items
    puts "span $edge $offset $pitch $layer [span_edge $edge $width $height {*}$notch_dimensions]"
    foreach port [span_ports $items] {
        puts "port $port"
    }
}
