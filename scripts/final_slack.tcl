# Usage: the layout tool with a level's flow environment and CORR_OUT set. Writes the slack of
# every endpoint in the final report's timing, setup at the slow corner to CORR_OUT_SS.txt and
# hold at the fast corner to CORR_OUT_FF.txt.
source flow/common.tcl
set out $::env(CORR_OUT)
file mkdir [file dirname $out]

# FINAL TIMING
# Read as flow/report.tcl reads it, so that the figures are the flow's final slack.
read_physical
read_libraries
read_db $build/final.odb
read_parasitics $build/final.spef
read_constraints 1
read_parasitics $build/final.spef

# ENDPOINT SLACKS
foreach {name corner delay} {SS slow max FF fast min} {
    set file $out\_$name.txt
    set figures [open $file.tmp w]
    foreach end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000000 \
        -endpoint_path_count 1] {
        puts $figures [format "slack %.4f %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
    }
    puts $figures [format "worst %.4f" [expr {[sta::time_ui_sta [worst_slack -corner $corner -$delay]] * 1e12}]]
    puts $figures end
    close $figures
    file rename -force $file.tmp $file
}
