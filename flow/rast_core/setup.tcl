set design rast_core
set results $::env(LAYOUT_RESULTS)
file mkdir $results

# KIT
source flow/lib/libraries.tcl
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L SL R} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef $::env(TILE_LEF)]

# LIBRARIES
# The stages read SS, and the tile by its slow view. Hold is also repaired at FF.
set tile_lib_dir [file dirname $::env(TILE_LEF)]
set liberty_files [concat [kit_libraries SS] $memory_libraries $tile_lib_dir/rast_tile_slow.lib]
foreach file $liberty_files {
  read_liberty $file
}
set fast_liberty_files [concat [kit_libraries FF] $memory_libraries $tile_lib_dir/rast_tile_fast.lib]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL *_ASAP7_75t_R}

# FLOORPLAN
# Block origins keep to a grid on which the M3 to M7 tracks of the blocks and
# the top coincide.
set site asap7sc7p5t
set block_grid 0.576
set core_margin 2.16
set tile_channel 5.184
set collector_height 13.5
set macro_gap 2.304
set pair_margin 2.0
set feeder_width 12.0
set bank_channel 14.0
set feeder_gap 6.0
set tap_cell TAPCELL_ASAP7_75t_L
set halo 2.0
set row_min_width 14.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# PINS
set pin_layer_ns M5
set pin_layer_ew M4
set pin_step 2

# POWER GRID
# The M8 and M9 straps of each net repeat every fifth of the bump pitch, those
# of VSS half that from those of VDD, so that every bump lands on a strap of
# its own net. At the bump pitch itself, the memories' band north of the tiles
# was fed over 35 um of M7 from the nearest M8 strap of each net, and dropped
# 6.2% on VDD (top layout 8).
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
# The M6 straps continue the tiles' M6 supply pins, so that where they cross
# the channels between the tiles they stay off the chain's M6 tracks. The
# offset is taken from the tile's abstract.
set strap_m6 {width 0.288 spacing 0.096 pitch 2.7}
# The M7 straps are three times the kit's density, since M7 carries the
# memories' band north of the tiles from the nearest M8 strap of each net.
# At 5.4 um, with M8 and M9 1.8 um wide, the top dropped 1.64% on VDD once
# every tile counted its own 12.9 mW (top sign-off 5).
set strap_m7 {width 0.544 spacing 0.544 pitch 3.6 offset 1.0}
set bump_pitch 50.0
set bump_size 16.0
# M8 and M9 allow 2 um at most, and from 1.805 um want two cuts a via,
# which their via arrays have.
set strap_top_width 2.0
set strap_top_pitch 10.0

# CONSTRAINTS
# The reset pins have no input delay, only a set_max_delay to the first
# stages of their synchronizers, which check_setup counts as untimed.
set bounded_endpoints {rst_core_n rst_fab_n *u_sync_pins_*.meta*/D}

# SCAN
# A chain that ends on a synchronizer's first stage would time that stage's
# output to a port.
set scan_max_length 800
set synchronizer_first_stage {*u_sync*.meta\[*}
set enable_buffer {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set enable_fanout {16 8}
set enable_upper_layers M5-M7
set enable_trunk_y 6.0

# PLACEMENT
# The top's nets run long and are routed on M4 and above, where the
# platform's blend prices them as if on M2 and M3.
set placement_density 0.60
set estimate_layers {M4 M5}
set max_wire_length 100

# TRUNKS
# The core clock and scan_en reach across the core on trunks of their own,
# routed on the upper layers, with a buffer at least every step.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7
set trunk_step 150.0

# CLOCK TREES
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_tree_skew 40
set trunk_depth 2.0
set delay_buffer BUFx4f_ASAP7_75t_L
set clock_max_insertion 595
# The lead of the tiles' registers over the top's at FF that the balance
# aims for on the placement's estimate.
set balance_lead 0
set clock_max_skew 100
set macro_clock_window 30
set macro_clock_tolerance 8
# The memories' clock pins are hung this much ahead of their registers' mean
# arrival. Timed flat after routing they come out about 17 ps earlier still
# at SS, and the register files' inputs keep over 30 ps of hold at FF.
set macro_clock_offset -5
set hold_margin 10
# Flat timing counts the outputs' budgets from the mean over every register,
# the tiles' included, and the flow from the mean over the top's own. The
# core clock's outputs are repaired against a hold budget tightened by the
# tiles' lead over the top's registers at FF, as measured at each stage, and
# by this margin for what the flow's estimates miss.
set output_hold_margin 5
set serial_outputs {ser_tdata[*] ser_tlast ser_tvalid}
set fabric_chains 2

# LEAKAGE RECOVERY
# Cells move to RVT only while every path keeps the flow's setup margin.
set vt_setup_margin 20

# ROUTE
set routing_adjustment 0.25
set fill_cells {}
foreach flavor {L SL R} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# SCAN PORT EDGES
# The tiles' chain ports stand under their tile pins, and the top's chain
# ports on whichever edge is nearest their chain's ends.
set tile_chain_edges {south}
set chain_port_edges {south north west east}

set port_runs_script {}
set lane_side_offset {}

# CLOCK TRUNK
set clock_trunk_script flow/rast_core/clock_trunk.tcl
set bank_clock_side north

# DERIVATIVES
# A derivative floorplan of the same netlist sets its own values here.
if {[info exists ::env(LAYOUT_VARIANT_SETUP)] && $::env(LAYOUT_VARIANT_SETUP) ne ""} {
  source $::env(LAYOUT_VARIANT_SETUP)
}

source flow/lib/checks.tcl
source flow/lib/repair.tcl
