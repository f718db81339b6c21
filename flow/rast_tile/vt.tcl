source flow/rast_tile/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/vt.tcl

read_db $results/5_2_eco.odb

# TIMING
set ::clock_tree_built 1
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# LEAKAGE RECOVERY
recover_leakage $vt_setup_margin $vt_hold_margin

# CHECKS
check_placement
check_supplies {VDD VSS}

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
