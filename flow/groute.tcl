source flow/common.tcl
load_stage repair 1

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -verbose -congestion_report_file $build/reports/groute_congestion.rpt

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_final.rpt
estimate_parasitics -global_routing

save_stage groute
report_stage groute
