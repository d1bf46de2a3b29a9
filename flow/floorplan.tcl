source flow/common.tcl

# DESIGN
read_physical
read_libraries
read_verilog $build/synth.v
link_design $level
read_constraints

# OUTLINE
# Size the core for the cells after the scan swap, since the scan flops are larger.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} scan_name]} {
        set scan_master [[ord::get_db] findMaster $scan_name]
        if {$scan_master ne "NULL"} { set master $scan_master }
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {$area / $core_utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / ($site_width * 20)) * $site_width * 20}]
set core_height [expr {ceil($core_area / $core_width / ($row_height * 2)) * $row_height * 2}]
run_level_script outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: cell area [format %.1f $area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"
run_level_script floorplan

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
source flow/pdn.tcl

# SCAN SWAP
source flow/scan_swap.tcl

# PINS
# Every signal pin is placed by its span, in the order that the span lists, so that a netlist
# always gives the same abstract.
source flow/pin_order.tcl
set dbu [$block getDbUnitsPerMicron]
set notch_dimensions [expr {[info exists notch_size] ? $notch_size : {0 0}}]
set placed {}
foreach span $pin_spans {
    lassign $span edge offset pitch layer_name items
    lassign [span_edge $edge $die_width $die_height {*}$notch_dimensions] fixed line side first last
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$fixed eq "x" ? [$grid getGridY] : [$grid getGridX]}]
    set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set step [expr {round($pitch * $dbu)}]
    if {$step % $track_step} {
        error "floorplan: the $edge span's pitch of $pitch um is not a whole number of $layer_name tracks"
    }
    set start [expr {round(($first + $offset) * $dbu)}]
    set along [lindex [lmap track $tracks { if {$track >= $start} { set track } else continue }] 0]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth_center [expr {$line + $side * $pin_depth / 2}]
    foreach port [span_ports $items] {
        if {![llength [get_ports -quiet $port]]} {
            error "floorplan: the $edge span names $port, which is no port"
        }
        if {[dict exists $placed $port]} {
            error "floorplan: $port is in two spans"
        }
        if {$along > round($last * $dbu)} {
            error "floorplan: $port runs past the end of the $edge edge"
        }
        set position [expr {$along / double($dbu)}]
        if {$fixed eq "x"} {
            place_pin -pin_name $port -layer $layer_name -pin_size [list $pin_depth $width] \
                -location [list $depth_center $position]
        } else {
            place_pin -pin_name $port -layer $layer_name -pin_size [list $width $pin_depth] \
                -location [list $position $depth_center]
        }
        dict set placed $port 1
        incr along $step
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "floorplan: port [$bterm getName] is in no pin span"
    }
}
run_level_script pins

save_stage floorplan
# The scan inputs stay open until the chains are stitched, so timing starts at placement.
report_stage floorplan 0
