source flow/common.tcl
load_stage place

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_sink_slew $clock_sink_slew
detailed_placement
check_placement

save_stage cts
report_stage cts
