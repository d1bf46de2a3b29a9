# POWER RECOVERY (soracte_bfa_lp)
# Settings of revision 1's top with each SRAM clocked through a clock gate of its own that
# differ from release 1.2's; the rest are the level's.

# SRAM CLOCK GATES
# Each gate drives one macro clock pin of 25 fF from beside it, in the place of the macro's own
# clock buffer (flow/cts.tcl). The first of these whose slew at the pin at the slow corner is
# within macro_gate_slew is kept: sign-off holds clock pins to 60 ps, and 10 ps are left for
# the routed wire over the placement estimate. Without wire, the x4 and x5 gates give 67 and 57 ps
# there and the x8 gate 35 ps. They are of the clock buffers' threshold voltage.
set macro_gate_masters {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set macro_gate_slew 50

# Each gate's tap on the ungated tree is a clock buffer of its own beside the tree net's driver.
# The north SRAMs' clock pins sit at their top corners, 44 um above the nearest row, where the
# x8 gate gave 52 to 60 ps at SS once routed. Its input slew from a strong tap buffer takes a
# little of that off.
set macro_tap_buffer BUFx12f_ASAP7_75t_SL

# PORT HOLD
# The ports are padded for hold on extracted wires only, in the routed ECO, with a flow margin of
# 2 ps, as in the speed grade. With the level's 12 ps from the repair stage on, the prior stream
# left the ECO with +24 ps of hold at FF behind five buffers and missed setup at SS by 29 ps.
# The ECO also sees none of its own new wires, so the prior stream takes a margin of -6 ps
# there, 8 ps below the other ports. At -10 ps, as in the speed grade, prior_data[219] missed
# hold at FF by 1.3 ps.
set port_hold_margin 2
set port_hold_deferred {repair groute}
set port_hold_group_margins {{prior_valid prior_data[*]} {eco -6}}

# SRAM CLOCK WIRES
# The project holds the SRAM clock pins to 60 ps at the slow corner. Where a routed gate's net
# still reaches over 58 ps, 2 ps under that limit, the routed ECO routes it again with the clock
# layers raised to M6-M7 (flow/eco.tcl). In revision 1's low-power top on the restored notch, one
# north SRAM's wire ran 34 um of its 45 um on M5 and gave 60.6 ps; routed again, 58.0 ps.
set macro_clock_reroute_slew 58
set macro_clock_reroute_layers M6-M7
