source flow/rast_tile/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/eco.tcl

read_db $results/5_route.odb

# TIMING
# The routed tile is timed on its extracted wires, in both modes at both
# corners.
set ::clock_tree_built 1
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: routed hold %.1f ps" $hold]

# HOLD ECO
# Hold was repaired to 10 ps on global routes. The top reads the tile's hold
# 4 to 6 ps worse than the tile alone does, so every endpoint under 12 ps on
# extracted wires gets a delay buffer.
set eco_hold_margin 12
if {$hold < $eco_hold_margin} {
  lassign [mend_hold $eco_hold_margin] cells nets
  detailed_route -output_drc $results/5_2_eco_drc.rpt
  check_antennas
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "eco: $cells cells added or changed, $nets nets routed again"
} else {
  puts "eco: nothing to mend"
}

# CHECKS
check_supplies {VDD VSS}

write_db $results/5_2_eco.odb
write_def $results/5_2_eco.def

# REPORTS
extract_parasitics -for_timing
set report $results/5_2_eco.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
write_verilog $results/5_2_eco.v
