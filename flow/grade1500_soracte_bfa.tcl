# SPEED GRADE 1500
# Settings of the top at 666 ps that differ from release 1.2's; the rest are the level's.

# CELLS
# The clock gates of the DC kind take 30 to 40 ps more enable setup at SS than the plain ones,
# and the current stream's valid and out_ready reach gate enables with little to spare.
lappend dont_use_cells ICG*DC_*

# REPAIR
# The prior stream's inputs enter port registers held at their pins, so they have no logic to
# speed up, and each picosecond of hold padding on them costs about 1.55 ps of setup at SS.
# The flow's own port margin is cut to what flat timing takes from the level alone at FF.
set port_hold_margin 2

# Hold padding on the port inputs is put in only on extracted wires. Padded after the clock
# tree and at global route, on estimates, it stood 12 to 30 ps above need once routed, and
# that cost setup at SS.
set port_hold_deferred {repair groute}
