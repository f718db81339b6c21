source flow/rast_tile/setup.tcl
source flow/lib/sdc.tcl

read_db $results/3_place.odb

# TIMING
# Hold is repaired in both modes and at both corners, since shift gives the
# ports other budgets.
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at a blend of layers. The tree is routed
# on M5, whose resistance is less than half of that.
set_wire_rc -clock -layer M5

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_tree_skew

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
dict for {mode files} $modes {
  read_constraints $files $mode
}
estimate_parasitics -placement

# SCAN ORDER
source flow/lib/scan.tcl
puts "scan: [reorder_chains $results/scan_chains_placed.txt $results/scan_chains.txt] scan inputs take a new driver"
estimate_parasitics -placement

# REPAIR
repair_setup_behind_tree
hold_repair $hold_margin
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement

# CHECKS
estimate_parasitics -placement
check_constrained
check_supplies {VDD VSS}
check_clock_tree clk_core $clock_max_insertion $clock_max_skew

# REPORTS
set report $results/4_cts.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

write_db $results/4_cts.odb
write_def $results/4_cts.def
