source flow/rast_tile/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_db $results/2_1_pdn.odb

# SCAN SWAP
set flop_count [swap_scan_flops scan_en]
set chain_count [llength [port_names scan_in*]]
set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
puts "scan: $flop_count flops in $chain_count chains of at most $longest"
if {$longest > $scan_max_length} {
  error "the RTL's $chain_count scan chains would hold up to $longest flops, more than $scan_max_length"
}
global_connect

# SCAN PORTS
# Chain i serves the i-th strip of the core from west to east, so its ports
# sit at the strip's quarter and three-quarter points on the south edge.
puts "scan: [free_scan_outputs] constant drivers of scan_out removed"
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [microns [[$block getDieArea] dx]]
set bands_ns [strap_bands $strap_m5 [microns [$core xMin]] [microns [$core dx]] 0.048]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] share {0.25 0.75} {
    set slot [edge_slots south $pin_layer_ns 1 $pin_step_south [expr {($chain + $share) * $width / $chain_count}] $bands_ns]
    place_edge_pins [list $name] south $pin_layer_ns $slot
  }
}

write_db $results/2_2_scan.odb
write_def $results/2_2_scan.def
