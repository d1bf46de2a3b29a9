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
foreach {side patterns} $pin_sides {
    set span *
    if {[info exists pin_side_spans] && [dict exists $pin_side_spans $side]} {
        set span [join [dict get $pin_side_spans $side] -]
    }
    set_io_pin_constraint -region $side:$span -pin_names [get_ports $patterns]
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage floorplan
# The scan inputs stay open until the chains are stitched, so timing starts at placement.
report_stage floorplan 0
