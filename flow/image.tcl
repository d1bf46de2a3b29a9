read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set out [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$::env(FLOW_DIR)/final.png"}]
save_image -width $width $out
