source flow/rast_core/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl

read_db $results/2_pdn.odb

# SCAN SWAP
set flop_count [swap_scan_flops scan_en]
puts "scan: $flop_count flops of the top"
global_connect

# TILE CHAINS
# The RTL joins chain i of tile k to scan_in and scan_out [7k + i]. Each of
# those ports sits on the edge nearest the tile pin it joins, as near the pin
# as the edge allows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bands_ns [strap_bands $strap_m5 [microns [$core xMin]] [microns [$core dx]] 0.048]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_tile"} {
    lappend tiles [list [lindex [$inst getLocation] 0] $inst]
  }
}
set order_channel [open $results/tile_chains.txt w]
set chains 0
foreach entry [lsort -integer -index 0 $tiles] {
  set tile [lindex $entry 1]
  set tile_chains {}
  foreach iterm [$tile getITerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      lappend tile_chains $index
    }
  }
  foreach index [lsort -integer $tile_chains] {
    set names {}
    foreach base {scan_in scan_out} {
      set pin [$tile findITerm "$base\[$index\]"]
      set ports [expr {[$pin getNet] eq "NULL" ? {} : [[$pin getNet] getBTerms]}]
      if {[llength $ports] != 1} {
        error "[$tile getName]/$base\[$index\] reaches [llength $ports] ports"
      }
      set name [[lindex $ports 0] getName]
      lappend names $name
      lassign [iterm_location $pin] x y
      place_port_near $name $x $y $tile_chain_edges $bands_ns
    }
    regexp {\[(\d+)\]} [lindex $names 0] -> chain
    puts $order_channel "chain $chain [string map {\\ {}} [$tile getName]] scan_in\[$index\] scan_out\[$index\]"
    incr chains
  }
}
close $order_channel
puts "scan: $chains tile chains placed"

# TOP CHAINS
# The ports of the top's own chains stand at the middle of an edge until the
# chains are stitched after the first placement, which moves each pair to the
# edge nearest its chain's flops.
set names {}
foreach base {scan_in scan_out} {
  foreach name [port_names $base*] {
    regexp {\[(\d+)\]} $name -> chain
    if {$chain >= $chains} {
      lappend names $name
    }
  }
}
set die [$block getDieArea]
set edge [lindex $chain_port_edges 0]
if {$edge in {north south}} {
  set slots [edge_slots $edge $pin_layer_ns [llength $names] $pin_step [microns [expr {([$die xMin] + [$die xMax]) / 2}]] $bands_ns]
  place_edge_pins $names $edge $pin_layer_ns $slots
} else {
  set slots [edge_slots $edge $pin_layer_ew [llength $names] $pin_step [microns [expr {([$die yMin] + [$die yMax]) / 2}]] {}]
  place_edge_pins $names $edge $pin_layer_ew $slots
}

write_db $results/2_2_scan.odb
write_def $results/2_2_scan.def
