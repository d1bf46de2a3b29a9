source flow/common.tcl
load_stage floorplan

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN STITCH
source flow/scan_stitch.tcl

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
