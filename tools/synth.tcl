# SETTINGS
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells set the time unit, so the macro views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
# DFFHQx4 has no scan twin, and the scan swap needs every flop to have one.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the equivalence
# checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
