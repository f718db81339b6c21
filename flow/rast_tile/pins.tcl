source flow/rast_tile/setup.tcl
source flow/lib/pins.tcl

read_db $results/1_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set bands_ns [strap_bands $strap_m5 [microns [$core xMin]] [microns [$core dx]] 0.048]
set bands_ew [strap_bands $strap_m6 [microns [$core yMin]] [microns [$core dy]] 0.064]

# CHAIN LANE
# East pins take the west pins' tracks, so that a tile's outputs meet its
# east neighbour's inputs in a straight line.
set west_ports [concat chain_in_ready chain_in_valid [port_names chain_in_data*]]
set east_ports [concat chain_out_ready chain_out_valid [port_names chain_out_data*]]
set lane [edge_slots west $pin_layer_ew [llength $west_ports] $pin_step_ew [expr {$chain_lane_center * $height}] $bands_ew]
place_edge_pins $west_ports west $pin_layer_ew $lane
place_edge_pins $east_ports east $pin_layer_ew $lane

# MEMORY PORTS
# Ports 0 and 1 face the west macro pair's channel, ports 2 and 3 the east one's.
foreach pair {0 1} centre $north_channel_centers {
  set names {}
  foreach port [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend names mem_ren\[$port\] mem_wen\[$port\]
    lappend names {*}[bus_bits mem_raddr [expr {7 * $port}] [expr {7 * $port + 6}]]
    lappend names {*}[bus_bits mem_waddr [expr {7 * $port}] [expr {7 * $port + 6}]]
    lappend names {*}[bus_bits mem_wmask [expr {4 * $port}] [expr {4 * $port + 3}]]
    lappend names {*}[bus_bits mem_wdata [expr {64 * $port}] [expr {64 * $port + 63}]]
    lappend names {*}[bus_bits mem_rdata [expr {64 * $port}] [expr {64 * $port + 63}]]
  }
  set slots [edge_slots north $pin_layer_ns [llength $names] $pin_step_memory [expr {$centre * $width}] $bands_ns]
  place_edge_pins $names north $pin_layer_ns $slots

  # A soft keep-out under each group leaves its pins' fan-out a free strip.
  # It holds off the placer's cells, not the repair buffers.
  set top [microns [$core yMax]]
  create_blockage -region [list [lindex $slots 0] [expr {$top - $pin_keepout_depth}] [lindex $slots end] $top] -soft
}

# GRAY STREAM, CLOCK AND RESET
set clock_slot [edge_slots south $pin_layer_ns 1 $pin_step_south [expr {$width / 2}] $bands_ns]
place_edge_pins clk_core south $pin_layer_ns $clock_slot
set names [concat [port_names gray_data*] gray_valid gray_ready rst_n scan_en]
set slots [edge_slots south $pin_layer_ns [llength $names] $pin_step_south [expr {$width / 2}] $bands_ns]
place_edge_pins $names south $pin_layer_ns $slots

write_db $results/1_2_pins.odb
write_def $results/1_2_pins.def
