source flow/rast_tile/setup.tcl
source flow/lib/checks.tcl
source flow/lib/sdc.tcl
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}
source flow/lib/eco_cones.tcl

read_db $results/7_1_cones.odb

# TIMING
# The tile is timed on its extracted wires, in both modes at both corners.
set ::clock_tree_built 1
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]

# REPAIR
# The released cells keep their sizes and places, so repair buffers nets and
# sizes new cells only. The margins are those of the released tile's flow.
set added [split [string trim [read [open $results/7_1_cones.added]]] \n]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $added]
set eco_setup_margin 20
set eco_hold_margin 12
lassign [repair_routed $eco_setup_margin $eco_hold_margin] cells nets
puts "eco: $cells cells added or changed by repair, $nets nets routed again"
detailed_route -output_drc $results/7_2_repair_drc.rpt
check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

write_db $results/7_2_repair.odb

# FINAL VIEWS
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics
write_spef $results/6_final.spef

# REPORTS
extract_parasitics -for_timing
set report $results/7_2_repair.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
