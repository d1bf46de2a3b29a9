# Usage: sta -no_init -exit scripts/worst_paths.tcl, with PATHS_TOP, PATHS_LIBS, PATHS_NETLIST,
# PATHS_SPEF, PATHS_SDC, PATHS_DELAY (max or min) and PATHS_OUT set.
set out $::env(PATHS_OUT)
file mkdir [file dirname $out]

# DESIGN
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(PATHS_SDC)

# PATHS
report_checks -path_delay $::env(PATHS_DELAY) -group_path_count 5 -format json > $out.tmp
file rename -force $out.tmp $out
