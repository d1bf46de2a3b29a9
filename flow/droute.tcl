source flow/common.tcl
load_stage groute 1

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $build/reports/droute_congestion.rpt
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build/reports/droute_drc.rpt \
    -verbose 0

save_stage droute
