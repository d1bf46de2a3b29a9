# CELLS
# The weakest cells are kept out for congestion, as in synthesis, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# FLOORPLAN
set core_utilization 0.62       ;# of the core, scan flops counted
set core_aspect 1.0             ;# height over width
set core_margin 1.08            ;# core to die edge, in um
set tap_distance 25

# PINS
# The inputs face the top's window feed on the west edge, centred so that the top's wires round
# the lane's corners keep clear of them. The results leave on the south edge, which faces the
# top's south band in both orientations: on the east edge they would face west in the mirrored
# lane 0, away from the gather.
set pin_depth 0.24
set pin_spans {
    {west 7.8 0.096 M4 {cell_valid cell_tag[0:31] cell_emb[0:63] win_row[0:319]}}
    {south 22.0 0.384 M5 {res_valid res_tag[0:31] res_offset[0:15] res_cost[0:15]}}
    {north 22.0 0.96 M5 {scan_in[0:3] scan_en core_rst_n core_clk scan_out[0:3]}}
}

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
set eco_setup_margin 5

# SPARES
# Clusters on a grid over the rows, so that a metal-only change finds every cell kind nearby.
set spare_pitch 13.5
set spare_reach 14.0            ;# farthest row point from a cluster, against 15 um asked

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
