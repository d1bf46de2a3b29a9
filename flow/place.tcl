source flow/common.tcl
load_stage floorplan

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN STITCH
# A level with a stitch of its own runs it in place of the common one.
if {[file exists flow/${level}_scan.tcl]} {
    run_level_script scan
} else {
    source flow/scan_stitch.tcl
}

# TIMING PLACEMENT
global_placement -skip_initial_place -timing_driven -density $place_density

# PORT BUFFERS AND DESIGN REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

save_stage place
report_stage place
