source flow/rast_core/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_db $results/2_pdn.odb

# SCAN SWAP
set flop_count [swap_scan_flops scan_en]
puts "scan: $flop_count flops of the top"
global_connect

# TILE CHAINS
# Each chain of a tile gets a scan input and output of its own on the south
# edge, straight below the tile's pins. The RTL ties the tiles' scan inputs
# low, and these ports take them over.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set bands_ns [strap_bands $strap_m5 [microns [$core xMin]] [microns [$core dx]] 0.048]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_tile"} {
    lappend tiles [list [lindex [$inst getLocation] 0] $inst]
  }
}
set chain 0
set order_channel [open $results/tile_chains.txt w]
foreach entry [lsort -integer -index 0 $tiles] {
  set tile [lindex $entry 1]
  set tile_chains {}
  foreach iterm [$tile getITerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      lappend tile_chains $index
    }
  }
  foreach index [lsort -integer $tile_chains] {
    foreach {base direction} {scan_in INPUT scan_out OUTPUT} {
      set name "$base\[$chain\]"
      set net [odb::dbNet_create $block $name]
      set port [odb::dbBTerm_create $net $name]
      $port setIoType $direction
      set pin [$tile findITerm "$base\[$index\]"]
      $pin disconnect
      $pin connect $net
      set box [$pin getBBox]
      set slot [edge_slots south $pin_layer_ns 1 $pin_step [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $bands_ns]
      place_edge_pins [list $name] south $pin_layer_ns $slot
    }
    puts $order_channel "chain $chain [string map {\\ {}} [$tile getName]] scan_in\[$index\] scan_out\[$index\]"
    incr chain
  }
}
close $order_channel
puts "scan: $chain tile chains brought out, [remove_idle_ties] tie cells left idle removed"

write_db $results/2_2_scan.odb
write_def $results/2_2_scan.def
