# UPPER GRID
# M7 crosses the lanes and meets their M6 straps; M8 and M9 carry the supply from the bumps.
# The cut pitches keep the via arrays above M6 within the deck's cut spacing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -halo 0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# The core straps stop at the SRAMs, so each gets M5 and M6 straps of its own over its M4
# supply pins, joined to the core's M7. The grid's halo is half the rows' one, so that the
# core straps still reach the last rail beside the macro.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_master \
    -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
