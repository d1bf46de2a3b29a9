# One corner a session: with several loaded, a view takes the slow corner's clock to output.
set corner $::env(FLOW_CORNER)
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_DIR)
set stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "final"}]
set views [expr {$stage eq "final" ? "$build/views" : "$build/${stage}_views"}]
set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $build/$stage.odb

# CONSTRAINTS
# The views leave out the port drivers, which would add the clock driver to every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
read_spef $build/$stage.spef

# VIEWS
# The top's views go to the chip and are timed as sign-off times the block. Release 1.2's lane
# views keep the layout tool's timing, since any change of them synthesizes the top again; a
# speed grade's lane is timed as sign-off times it in every stage.
if {$level eq "soracte_bfa"} {
    source $::env(FLOW_VIEW_TIMING)
} elseif {[info exists ::env(FLOW_STAGE_TIMING)] && $::env(FLOW_STAGE_TIMING) ne ""} {
    source $::env(FLOW_STAGE_TIMING)
}
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
