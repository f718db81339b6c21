source flow/rast_tile/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl

read_db $results/2_2_scan.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# scan_en is held out of the placer's buffering, since it gets a tree of its
# own once the loads stand.
set_dont_touch [get_nets scan_en]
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
# Within a chain the flops of one clock gate follow each other, since a shift
# path between two gated groups takes their skew as hold, and the flops
# nearest the chain's ports stand at its ends. The clock stage orders each
# group's flops again once the tree stands.
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
stitch_scan_chains [llength [port_names scan_in*]] $band_height $results/scan_chains_placed.txt 1 1

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate over a tree of its own, with
# each buffer at the middle of the loads it drives, so that the top keeps
# most of the budget for its own distribution. The clock gates, which the
# clock reaches first, get a shallower tree of their own. Repair leaves the
# trees as they are.
set enable [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets scan_en]
set loads [dict create flops {} gates {}]
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
    dict lappend loads $kind [concat [iterm_location $iterm] [list $iterm]]
  }
}
set enable_buffers {}
dict for {kind items} $loads {
  foreach item $items {
    [lindex $item 2] disconnect
  }
  lappend enable_buffers {*}[fanout_tree $enable_buffer_cells $enable $items $enable_fanout scan_enable_$kind]
}

# scan_en switches in shift, so both trees hang from a buffer at its pin, as
# every other switching input does.
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set tree_loads [lmap iterm [$enable getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set port_net [tree_buffer [lindex $enable_buffer_cells 0] $enable [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
  [microns [$port_box yMax]] scan_enable_port]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $port_net
}
lappend enable_buffers [$block findInst scan_enable_port]
hold_tree $enable_buffers
puts "scan_en: [llength [dict get $loads flops]] flops, [llength [dict get $loads gates]] clock gates, [llength $enable_buffers] buffers"

# REPAIR
# The memory outputs cross the top's macro channels to pins on the register
# files' far edges, so their port buffers are larger and kept. A weak one
# left the top a buffer on nearly every such net for the edge rate.
estimate_parasitics -placement
buffer_ports
set memory_drivers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || ![string match mem_* [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $memory_port_buffer]
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr memory_drivers
    }
  }
}
puts "ports: $memory_drivers memory outputs driven by $memory_port_buffer"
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
