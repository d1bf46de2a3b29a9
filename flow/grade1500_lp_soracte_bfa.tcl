# LOW-POWER SPEED GRADE 1500 (soracte_bfa_1500_lp)
# The grade's settings, then the low-power top's; the rest are the level's. The grade bars the
# clock gates of the DC kind in synthesis and repair, and the clock tree stage sizes the 20 SRAM
# gates itself from macro_gate_masters, ICGx8DC among them (flow/cts.tcl).
source flow/grade1500_soracte_bfa.tcl
source flow/lp_soracte_bfa.tcl

# LANE CLOCKS
# The SRAM gates' taps leave the top's registers clocked about 22 ps later against the lanes'
# clock pins than in the grade's top (trial lpg_01): scan_in into lane 0, whose setup the grade's
# top met by 10.4 ps, missed by 12.8 ps, while lane 0's outputs into the top kept 33.3 ps. Each
# lane's clock pin is fed through buffers until it arrives at least 22 ps later at the slow
# corner (flow/cts.tcl); two buffers give 29 ps. With a third at lane 0 (lpg_03) the rows
# between the west edge and lane 0 filled up (1,318 cells within 25 um of the edge, against
# 1,274 in the grade's top), and the spare stage found no room for a flop there.
set lane_clock_lag 22.0
set lane_clock_lag_buffer BUFx4f_ASAP7_75t_SL

# PRIOR STREAM HOLD PADDING
# The routed ECO pads the port inputs on the routed stage's parasitics, where its own buffers'
# new wires count nothing; once routed they added about 20 ps of hold at FF, so the prior
# stream's inputs ended with 32 to 37 ps of hold at FF behind three to five buffers and 0.8 to
# 4.5 ps of setup at SS (trial lpg_01). Their margin at the routed ECO is taken 12 ps lower,
# about one buffer: in lpg_02 they kept 4.6 ps of hold at FF (8.2 ps flat) and 17.2 ps of setup.
set port_hold_group_margins {{prior_valid prior_data[*]} {eco -10}}
