source flow/common.tcl
load_stage repair 1
tighten_port_hold groute

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $build/reports/groute_congestion.rpt

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# The repair's buffers land where the routes are densest, and an incremental update left them
# overflowing there, so the design is routed globally again from the repaired placement.
global_route -verbose -congestion_report_file $build/reports/groute_congestion_final.rpt
estimate_parasitics -global_routing

save_stage groute
report_stage groute
