# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "bfa_lane.sdc: unknown mode $mode"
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
    error "bfa_lane.sdc: CORE_PERIOD_PS is not a period in ps: $grade_period"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $grade_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# Hold scan_en at 0 for functional timing and at 1 for scan shift, so that each mode times
# only its own path through the scan flops.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_load 5 [all_outputs]
# The block's timing views are written without the port drivers, since the driver of the
# clock port would otherwise be counted into every arc of the view.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set lane_inputs [get_ports {core_rst_n scan_en scan_in[*] cell_valid cell_emb[*] cell_tag[*] win_row[*]}]
set lane_outputs [get_ports {scan_out[*] res_valid res_tag[*] res_offset[*] res_cost[*]}]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 $lane_inputs
    set_input_delay {*}$outside -min 0 $lane_inputs
    set_output_delay {*}$outside -max 4000 $lane_outputs
    set_output_delay {*}$outside -min 0 $lane_outputs
} else {
    # Every input is sampled by a lane input register as it enters. The top drives it from
    # its feed register across the floorplan, which takes 400 ps of the cycle.
    set_input_delay {*}$outside -max 400 $lane_inputs
    set_input_delay {*}$outside -min 0 $lane_inputs

    # Every output leaves a lane output register. The top's gather computes bank addresses
    # from it in the same cycle, so the lane keeps only 238 ps for clock to output and wire.
    set_output_delay {*}$outside -max 450 $lane_outputs
    set_output_delay {*}$outside -min 0 $lane_outputs
}
