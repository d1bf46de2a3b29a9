# CELLS
# The weakest cells are kept out for congestion, as in synthesis, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# FLOORPLAN
set core_utilization 0.62       ;# of the core, scan flops counted
set core_aspect 1.0             ;# height over width
set core_margin 1.08            ;# core to die edge, in um
set tap_distance 25

# PINS
# The lane's inputs face the top's window feed. The results leave on the bottom edge, which
# faces the top's south band in both orientations: on the right edge they would face west in
# the mirrored lane 0, away from the gather. Each side is given by the ports' names, so that
# new ports of a group follow it.
set pin_sides {
    left   {win_row* cell_valid cell_emb* cell_tag*}
    bottom {res_valid res_tag* res_offset* res_cost*}
    top   {core_clk core_rst_n scan_en scan_in* scan_out*}
}
# Results and inputs keep off the corner where the two edges meet: at the top, lane 0's feed
# and results crowded that corner and global routing overflowed there.
set pin_side_spans {left {4.0 54.9} bottom {22.0 50.0}}
set pin_hor_layers {M4}
set pin_ver_layers {M5}

# POWER GRID
set grid_pin_layer M6
set strap_pitch 5.4

# SCAN
set scan_chains 4

# PLACEMENT
set place_density 0.68

# CLOCK TREE
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_sink_slew 45

# REPAIR
set setup_margin 10
set hold_margin 20              ;# routed wires took 12 ps from the estimate at the fast corner
set eco_hold_margin 5          ;# on extracted wires, after detailed routing

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {M2-M6 0.25}

# FILL
# Each threshold flavour has its own implant, so each gets fill of its own flavour.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# LAYOUT CHECKS
set check_utilization {0.55 0.80}  ;# placed cells and taps over the core
set macro_orientations {}
set macro_halo 0
set signal_top_layer M6
