source flow/common.tcl
set stage $::env(FLOW_REPORT_STAGE)
read_physical
read_libraries
read_db $build/$stage.odb

# TIMING
# The port budgets count from the register nearest the mean clock arrival, so the constraints
# are read on the extracted wires, and the parasitics again after the loads that they set.
read_parasitics $build/$stage.spef
read_constraints 1
read_parasitics $build/$stage.spef
report_stage $stage
set out [open $build/reports/$stage.rpt a]
puts $out [string trimright [read [open $build/reports/$stage.checks]]]
close $out
