source flow/rast_core/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/pins.tcl
source flow/rast_core/clocks.tcl
source flow/rast_core/routing.tcl
source flow/lib/eco.tcl

read_db $results/5_route.odb

# TIMING
# The routed top is timed on OpenROAD's extraction of it, in both modes at
# both corners, with the serializer outputs' tighter hold budget. The
# router's own extraction gives the clock trunks' long nets less capacitance
# than the extraction that sign-off reads, so the ECO saw the tiles' clock
# pins 5 ps early against the top's registers at FF and left their scan
# inputs at +5.2 ps in sign-off (top layout 16).
set ::clock_tree_built 1
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $results/5_route.spef
}

# The port budgets' reference registers are chosen when the constraints are
# read, so they are chosen again now that the wires are loaded.
read_scenes_again $modes

# OUTPUT HOLD
# Flat timing counts the outputs' budgets from the mean over every register,
# nine in ten of them the tiles'. The routed top's own registers are clocked
# ahead of the tiles' at FF, so the core clock's outputs are repaired against
# a hold budget tightened by that lead as well.
set lead [tile_lead_at_fast func_fast]
puts [format "eco: the tiles' registers are clocked %.1f ps after the top's at FF" $lead]
tighten_output_hold $modes clk_core [core_clock_outputs] [expr {$output_hold_margin + max(0.0, $lead)}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco: routed hold %.1f ps" $hold]

# HOLD ECO
# Routing takes a few picoseconds of hold from paths that were repaired on
# global routes. Every endpoint under 10 ps on extracted wires gets a delay
# buffer, the margin of the earlier stages. At 3 ps the ECO left the routed
# top at +7.4 ps in the flow and +6.6 ps in sign-off (top layout 11).
set eco_hold_margin 10
if {$hold < $eco_hold_margin} {
  lassign [mend_hold $eco_hold_margin] cells nets
  set pin_blockages [block_memory_pin_columns]
  detailed_route -output_drc $results/5_2_eco_drc.rpt
  foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
  }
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
# The rerouted nets keep the router's estimate here. The leakage stage times
# the whole top on its extraction again.
set report $results/5_2_eco.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
write_verilog $results/5_2_eco.v
