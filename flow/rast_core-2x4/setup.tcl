# FLOORPLAN
# Two rows of four tiles in a slot of 600 x 240 um. The collector region
# between the rows takes what the slot leaves of the height.
set slot {600.0 240.0}
set collector_height 41.0
set turn_channel 15.0
set bank_gap 6.0

# Mirrored blocks keep their pins on the top's tracks: R180 tiles on M5 in x
# and M6 in y, MX and R180 memories on M4 in y. Each offset is a pin's track
# offset on the master, mirrored.
set tile_r180_offset {0.012 0.018}
set memory_mirror_offset 0.024

# SCAN PORT EDGES
# The tiles' scan pins all face the collector region, whose ends reach the
# west and east edges. The north and south edges are closed by the register
# file rows.
set tile_chain_edges {west east}
set chain_port_edges {west east}

# SCAN ENABLE
# The spine runs along the collector region's lower part, below the clock
# trunk.
set enable_trunk_y 102.0

# CLOCK TRUNK
set clock_trunk_script flow/rast_core-2x4/clock_trunk.tcl
set bank_clock_side west

# LANE TILE SIDES
# Each lane's tile side is held 6 um into the collector region from its tile's
# gray pins during placement.
set lane_side_offset 6.0

# SCAN PORT RUNS
set port_runs_script flow/rast_core-2x4/port_runs.tcl
set port_run_buffer BUFx16f_ASAP7_75t_L
set port_run_step 90.0
set port_run_layers M6-M7

# CLOCK BALANCE
# The balance aims the tiles' registers 15 ps ahead of the top's at FF on the
# placement's estimate. Routed and extracted, the tiles' registers came 18.3
# ps after the top's where the balance had left them 0.7 ps after, since the
# long trunk from the east edge is priced differently from the top's trees.
# Late tiles cost the tiles' scan outputs their setup against the top's
# registers (-0.6 ps in the flow) and the tiles' inputs from the top their
# hold.
set balance_lead -15
