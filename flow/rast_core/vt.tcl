source flow/rast_core/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/pins.tcl
source flow/rast_core/clocks.tcl
source flow/lib/vt.tcl

read_db $results/5_2_eco.odb

# TIMING
# As in the hold ECO: OpenROAD's extraction, both modes at both corners, the
# reference registers chosen on the wires, and the core clock's outputs
# against their tightened hold budget.
set ::clock_tree_built 1
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $results/5_2_eco.spef
}
read_scenes_again $modes
set lead [tile_lead_at_fast func_fast]
tighten_output_hold $modes clk_core [core_clock_outputs] [expr {$output_hold_margin + max(0.0, $lead)}]

# LEAKAGE RECOVERY
# The cells of the core clock's output paths keep their flavour. Flat timing
# takes those ports' budgets from a register inside a tile, with no common
# clock path to give back, where the flow takes them from one of the top's
# own registers. In the derivative, whose top registers come 28 ps after the
# tiles' at SS, the stage had left scan_out[59] at the flow's 20 ps and flat
# timing read it at -30.8 ps (derivative layout 4).
set output_cells [lmap cell [get_fanin -to [get_ports [core_clock_outputs]] -flat -only_cells] { sta::sta_to_db_inst $cell }]
puts "vt: [llength $output_cells] cells on the core clock's output paths keep their flavour"
recover_leakage $vt_setup_margin $hold_margin $output_cells

# CHECKS
check_placement
check_supplies {VDD VSS}
check_macros

write_db $results/5_3_vt.odb
write_def $results/5_3_vt.def

# REPORTS
set report $results/5_3_vt.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
write_verilog $results/5_3_vt.v
