# FROZEN OUTLINE
# The core follows the frozen die, and the log gives the utilization that the netlist reaches
# in the free L area, so that growth shows before placement.
lassign $die_size die_width die_height
lassign $notch_size notch_width notch_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set l_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um, L area %.1f um2" \
    $die_width $die_height $notch_width $notch_height $l_area]
puts [format "outline: cells, macros and lanes %.1f um2, %.1f%% of the L area" \
    $area [expr {100.0 * $area / $l_area}]]
