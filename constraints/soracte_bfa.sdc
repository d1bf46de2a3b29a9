# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "soracte_bfa.sdc: unknown mode $mode"
}

# SPEED GRADE
# The grade sets the core clock's period in ps: CORE_PERIOD_PS, a variable of the sign-off
# configuration's modes or of the flow's environment. Without one it is release 1.2's 709 ps.
set grade_period 709
if {[info exists ::CORE_PERIOD_PS] && $::CORE_PERIOD_PS ne ""} {
    set grade_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set grade_period $::env(CORE_PERIOD_PS)
}
if {![string is integer -strict $grade_period] || $grade_period <= 0} {
    error "soracte_bfa.sdc: CORE_PERIOD_PS is not a period in ps: $grade_period"
}

# CLOCKS
# Both clocks come from one source and rise together, so they are timed as one synchronous
# system with no groups between them.
if {$mode eq "shift"} {
    set core_period 10000
    set axi_period 10000
} else {
    set core_period $grade_period
    set axi_period [expr {2 * $grade_period}]
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# Hold scan_en at 0 for functional timing and at 1 for scan shift. The clock gates take their
# test enable from scan_en, so in shift every gate is open and every chain is clocked.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macro has a typical view only, so its arcs take twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_load 5 [all_outputs]
# Timing views are written without the port drivers, since the driver of a clock port would
# otherwise be counted into every arc of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT GROUPS
set prior_inputs [get_ports {prior_valid prior_data[*]}]
set cur_inputs [get_ports {cur_valid cur_data[*]}]
set out_outputs [get_ports {out_valid out_feat[*] out_offset[*] out_cost[*]}]
set core_inputs [get_ports {core_rst_n out_ready scan_en scan_in[*]}]
set core_outputs [get_ports {prior_ready cur_ready scan_out[*]}]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

if {$mode eq "shift"} {
    set core_in [concat $prior_inputs $cur_inputs $core_inputs]
    set core_out [concat $out_outputs $core_outputs]
    set_input_delay {*}$core_outside -max 4000 $core_in
    set_input_delay {*}$core_outside -min 0 $core_in
    set_output_delay {*}$core_outside -max 4000 $core_out
    set_output_delay {*}$core_outside -min 0 $core_out
    set_input_delay {*}$axi_outside -max 4000 $axi_inputs
    set_input_delay {*}$axi_outside -min 0 $axi_inputs
    set_output_delay {*}$axi_outside -max 4000 $axi_outputs
    set_output_delay {*}$axi_outside -min 0 $axi_outputs
} else {
    # Prior stream
    set_input_delay {*}$core_outside -max 390 $prior_inputs
    set_input_delay {*}$core_outside -min 0 $prior_inputs

    # Current stream
    set_input_delay {*}$core_outside -max 319 $cur_inputs
    set_input_delay {*}$core_outside -min 0 $cur_inputs

    # Aligned output
    set_output_delay {*}$core_outside -max 248 $out_outputs
    set_output_delay {*}$core_outside -min 0 $out_outputs

    # Readies, out_ready, resets and scan
    set_input_delay {*}$core_outside -max 390 $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set_output_delay {*}$core_outside -max 390 $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs

    # AXI4-Lite: 40% of the axi_clk period, 567 ps at 709 ps and 533 ps at 666 ps
    set axi_budget [expr {round(0.4 * $axi_period)}]
    set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
    set_input_delay {*}$axi_outside -min 0 $axi_inputs
    set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
    set_output_delay {*}$axi_outside -min 0 $axi_outputs
}
