read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
save_image -width 1600 $::env(FLOW_DIR)/final.png
