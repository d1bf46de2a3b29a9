# SPEED GRADE 1500
# Settings of the lane at 666 ps that differ from release 1.2's; the rest are the level's.

# SCAN
# The top reaches lane 0's scan inputs over the longest wire of its own, so each chain starts
# beside its input on the lane's north edge: columns of flops in place of bands of rows.
set scan_bands north

# REPAIR
# The top reaches every lane input over its own wires and buffers, so hold padding inside the
# lane only costs the top setup: lane 0's scan inputs carried three hold buffers, 98 ps at SS.
# The inputs are padded from global route on, to 5 ps below the flow's hold margin of 20 ps,
# and on extracted wires to the routed stage's own margin. Padded after the clock tree, they
# stood 20 ps above need once routed, and padded only on extracted wires they came out worse.
set port_hold_margin {groute -15 eco 0}
set port_hold_deferred {repair}
set port_hold_ports {
    core_clk {core_rst_n scan_in[*] cell_valid cell_emb[*] cell_tag[*] win_row[*]}
}
