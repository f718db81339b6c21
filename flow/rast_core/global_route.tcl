source flow/rast_core/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/pins.tcl
source flow/lib/trees.tcl
source flow/rast_core/clocks.tcl

read_db $results/4_cts.odb

# TIMING
set ::clock_tree_built 1
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set lead [tile_lead_at_fast func_fast]
tighten_output_hold $modes clk_core [core_clock_outputs] [expr {$output_hold_margin + max(0.0, $lead)}]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/5_1_congestion.rpt

# MEMORY CLOCK PINS
# The clock wires are priced better on global routes than on the placement,
# so the memories' clock pins are brought to their targets again.
estimate_parasitics -global_routing
set feeders [feeder_clock_pins]
set alignment {}
dict for {name target} [memory_clock_drivers] {
  dict set alignment $name [tune_memory_clock $name $target {estimate_parasitics -global_routing}]
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_setup_behind_tree
hold_repair $hold_margin
global_connect
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
set report $results/5_1_grt.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
set channel [open $report a]
dict for {name figures} $alignment {
  lassign $figures arrival target
  puts $channel [format "%s pins clocked at %.1f for %.1f" $name $arrival $target]
}
close $channel
report_design_area >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def

# The netlist and the estimated parasitics let the top be timed flat with
# the tiles before it is routed.
write_verilog $results/5_1_grt.v
estimate_parasitics -global_routing -spef_file $results/5_1_grt.spef
