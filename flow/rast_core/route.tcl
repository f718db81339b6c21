source flow/rast_core/setup.tcl
source flow/lib/sdc.tcl

read_db $results/5_1_grt.odb

# TIMING
set ::clock_tree_built 1
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# MEMORY PIN ACCESS
# Reached by vias from M5, the memories' M4 edge pins left about 2,500 M4
# spacing faults against the macros' own shapes that the router could not
# clear. M5 is barred over the pin columns while routing, so that every pin
# is reached on M4 from the channel.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set reach [$block micronsToDbu 0.076]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram_256x128}} continue
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set box [$inst getBBox]
  lappend pin_blockages [odb::dbObstruction_create $block $m5 [expr {$low - $reach}] [$box yMin] [expr {$high + $reach}] [$box yMax]]
}

# DETAILED ROUTE
detailed_route -output_drc $results/5_route_drc.rpt
check_antennas
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
check_supplies {VDD VSS}

write_db $results/5_route.odb
write_def $results/5_route.def

# REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set report $results/5_route.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
write_verilog $results/5_route.v
