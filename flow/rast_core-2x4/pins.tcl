source flow/rast_core/setup.tcl
source flow/lib/pins.tcl

read_db $results/1_1_floorplan.odb
set block [ord::get_db_block]

# The collector region's span, between the rows' facing edges.
set low inf
set high -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R180"} {
    set low [expr {min($low, [microns [$box yMax]])}]
  } else {
    set high [expr {max($high, [microns [$box yMin]])}]
  }
}
set middle [expr {($low + $high) / 2}]

# EAST EDGE
# The core clock comes in at the collector region's middle, where its trunk
# starts, with the serializer stream, the core reset and scan_en around it.
set clock_slot [edge_slots east $pin_layer_ew 1 $pin_step $middle {}]
place_edge_pins clk_core east $pin_layer_ew $clock_slot
set names [concat [port_names ser_tdata*] ser_tlast ser_tvalid ser_tready rst_core_n scan_en]
set slots [edge_slots east $pin_layer_ew [llength $names] $pin_step $middle {}]
place_edge_pins $names east $pin_layer_ew $slots

# WEST EDGE
# The fabric stream faces the feeder and the bank SRAMs.
set names [concat clk_fab rst_fab_n [port_names fab_*]]
set slots [edge_slots west $pin_layer_ew [llength $names] $pin_step $middle {}]
place_edge_pins $names west $pin_layer_ew $slots

# PINS WITHIN THE REGION
foreach pattern {clk_core ser_* rst_core_n scan_en} {
  if {[microns [pin_span $pattern yMin]] < $low || [microns [pin_span $pattern yMax]] > $high} {
    error "$pattern pins reach beyond the collector region ($low to $high)"
  }
}

write_db $results/1_2_pins.odb
write_def $results/1_2_pins.def
