# Parasitics of a stage's DEF, written for the stages and reports that follow.
set stage $::env(FLOW_EXTRACT_STAGE)
set build $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_SLOW_LIBS)] {
    read_liberty $lib
}
read_def $build/$stage.def

# The via resistances come from the platform's RC set-up, as in sign-off's extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef.tmp
file rename -force $build/$stage.spef.tmp $build/$stage.spef
