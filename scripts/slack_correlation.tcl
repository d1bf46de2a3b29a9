# Usage: openroad -no_init -exit scripts/slack_correlation.tcl, with CORR_LEFS, CORR_DEF,
# CORR_LIBS, CORR_SPEF, CORR_SDC, CORR_DELAY (max or min) and CORR_OUT set.
set out $::env(CORR_OUT)
set delay $::env(CORR_DELAY)
file mkdir [file dirname $out]

# DESIGN
# One corner a session. With both corners in one session, the fast corner took the slow
# library's pin capacitances (2.34 fF for 2.83 at a BUFx12f input), and its hold slack on
# sign-off's own SPEF came out up to 2 ps below sign-off's.
# The layout is read from its DEF, so that the port budgets leave the macros and lanes out of
# the mean clock arrival as in sign-off, which tells them by their LEF class.
foreach lib $::env(CORR_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CORR_LEFS) {
    read_lef $lef
}
read_def $::env(CORR_DEF)

# CONSTRAINTS
# scan_en is left free with its setup cut, as in the flow's final report. The SPEF is read
# before the SDC, so that the port budgets take their reference register from extracted clock
# arrivals as sign-off does, and again after it, so that the input drivers and output loads
# reach the reduced nets. Read only after the SDC, the top's reference was chosen on unloaded
# wires and clocked 12 ps later than the one chosen on extracted wires.
read_spef $::env(CORR_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CORR_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
read_spef $::env(CORR_SPEF)

# ENDPOINT SLACKS
# The worst path of every endpoint, in ps.
set figures [open $out.tmp w]
foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    puts $figures [format "slack %.4f %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}
puts $figures [format "worst %.4f" [expr {[sta::time_ui_sta [worst_slack -$delay]] * 1e12}]]
puts $figures end
close $figures
file rename -force $out.tmp $out
