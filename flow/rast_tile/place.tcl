source flow/rast_tile/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_db $results/2_2_scan.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density
set block [ord::get_db_block]

# CHAIN LANE
# The cells behind the memory pins are lifted north of the chain lane and held
# there while the rest is placed again around them, so that the memory nets
# leave the lane's M6 tracks to the chain.
set lane_top [expr {[pin_span chain_* yMax] + [$block micronsToDbu 1.0]}]
set lifted [lift_port_cells mem_* $lane_top $fanin_depth]
if {[llength $lifted]} {
  foreach inst $lifted {
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental -density $placement_density
  foreach inst $lifted {
    $inst setPlacementStatus PLACED
  }
}

# SCAN STITCH
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
stitch_scan_chains [llength [port_names scan_in*]] $band_height $results/scan_chains.txt

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
global_connect

# DETAILED PLACEMENT
# Repair puts new cells on the memory nets, which are lifted out of the lane too.
lift_port_cells mem_* $lane_top $fanin_depth
detailed_placement
check_placement

# CHECKS
check_constrained
check_supplies {VDD VSS}
check_macros

# REPORTS
estimate_parasitics -placement
set report $results/3_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
