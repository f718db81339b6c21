source flow/rast_core/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/trees.tcl

read_db $results/2_2_scan.odb
read_constraints $::env(LAYOUT_SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# scan_en is held out of the placer's buffering, since it gets a tree of its
# own once the loads stand.
set_dont_touch [get_nets scan_en]
set block [ord::get_db_block]

# PORT RUNS
# A floorplan whose ports lie far from the pins that they join lays its own
# repeater runs ahead of the placement, which would otherwise buffer those
# nets. The runs stay where they are laid until the cells are legalized.
set port_run_cells {}
if {$port_runs_script ne ""} {
  source $port_runs_script
}
foreach inst $port_run_cells {
  $inst setPlacementStatus FIRM
}
global_placement -timing_driven -density $placement_density
foreach inst $port_run_cells {
  $inst setPlacementStatus PLACED
}

# LANE TILE SIDES
# A lane's tile side (its gate, band masks, beat and credit counts, ready
# flag, first forward stage and last credit stage) closes gray_valid and
# gray_ready within one cycle, and takes its band mask from its hop of the
# mask chain, so all of these belong beside its tile's gray pins. With the
# join at the east end of the derivative's collector region, the placer drew
# every tile side toward the join, up to 276 um from its tile. Where the
# floorplan sets an offset, each tile side moves as one group to that
# distance from its tile's gray_valid pin and is held there while the rest is
# placed again around it.
if {$lane_side_offset ne ""} {
  set sides {}
  set credit_stages {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_collector\.g_lane\[([0-9])\]\.u_slice\.(band_valid|band_bits|beat|credits|ready\$|u_tile_gate\.|forward_valid\[0\]|g_forward\[0\]\.|forward_data\[([0-9]|[12][0-9]|3[01])\]\$)} $name -> lane]
        || [regexp {^u_collector\.g_mask\[([0-9])\]\.} $name -> lane]} {
      dict lappend sides $lane $inst
    } elseif {[regexp {^u_collector\.g_lane\[([0-9])\]\.u_slice\.credit_return\[([0-9])\]} $name -> lane stage]} {
      dict lappend credit_stages $lane [list $stage $inst]
    }
  }
  dict for {lane stages} $credit_stages {
    dict lappend sides $lane [lindex [lsort -integer -index 0 $stages] end 1]
  }

  # The logic in front of each tile side's registers moves with them, since
  # the incremental placement would leave it most of the way to the join.
  set cones {}
  dict for {lane cells} $sides {
    set seen {}
    foreach inst $cells {
      dict set seen [$inst getName] 1
    }
    set frontier $cells
    set cone {}
    for {set level 0} {$level < 24 && [llength $frontier]} {incr level} {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isInputSignal] || $net eq "NULL"} continue
          foreach driver [$net getITerms] {
            set source [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $seen [$source getName]]} continue
            dict set seen [$source getName] 1
            if {[$source isBlock] || [regexp {^(SDF|DFF|ICG)} [[$source getMaster] getName]]} continue
            lappend cone $source
            lappend next $source
          }
        }
      }
      set frontier $next
    }
    dict set cones $lane $cone
  }

  set held {}
  dict for {lane cells} $sides {
    set tile [$block findInst u_tile$lane]
    lassign [iterm_location [$tile findITerm gray_valid]] pin_x pin_y
    set side [expr {[$tile getOrient] eq "R180" ? 1 : -1}]
    set target_x [$block micronsToDbu $pin_x]
    set target_y [$block micronsToDbu [expr {$pin_y + $side * $lane_side_offset}]]
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set shift_x [expr {$target_x - $sum_x / [llength $cells]}]
    set shift_y [expr {$target_y - $sum_y / [llength $cells]}]
    foreach inst [concat $cells [dict get $cones $lane]] {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    }
    foreach inst $cells {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    puts [format "lanes: lane %d tile side, %d registers and %d logic cells, moved %.1f um" $lane [llength $cells] \
      [llength [dict get $cones $lane]] [expr {hypot($shift_x, $shift_y) / [$block getDbUnitsPerMicron]}]]
  }
  global_placement -incremental -density $placement_density
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# SCAN STITCH
# The top's flops form chains of their own clock, after the tiles' chains.
# Within a chain the flops of one clock gate follow each other, since a shift
# path between two gated groups takes their skew as hold. Each chain's ports
# are then placed on the edge nearest its first and last flops, with the end
# buffers beside them.
set core [$block getCoreArea]
set die [$block getDieArea]
set bands_ns [strap_bands $strap_m5 [microns [$core xMin]] [microns [$core dx]] 0.048]
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set channel [open $results/tile_chains.txt]
set chain [llength [split [string trim [read $channel]] \n]]
close $channel
set order_channel [open $results/scan_chains_placed.txt w]
set first_chain $chain
foreach clock {clk_core clk_fab} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  set count [expr {($total + $scan_max_length - 1) / $scan_max_length}]
  puts "scan: $total flops of $clock in $count chains"
  check_scan_ports $count $chain
  set outputs {}
  for {set index $chain} {$index < $chain + $count} {incr index} {
    lappend outputs "scan_out\[$index\]"
  }
  puts "scan: [free_scan_outputs $outputs] constant drivers of the $clock chains' outputs removed"
  stitch_flops $flops $chain $count $band_height $order_channel $synchronizer_first_stage 1
  incr chain $count
}
close $order_channel
if {$chain != [llength [port_names scan_in*]]} {
  error "$chain chains stitched, but the RTL declares [llength [port_names scan_in*]]"
}

# SCAN PORTS
set edges {}
for {set index $first_chain} {$index < $chain} {incr index} {
  foreach base {scan_in scan_out} end {first last} {
    set buffer [$block findInst "${base}_buffer_$index"]
    set net [expr {$base eq "scan_in" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
    set flop NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $buffer && [string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
      }
    }
    set box [$flop getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [place_port_near "$base\[$index\]" $x $y $chain_port_edges $bands_ns]
    place_at_port $buffer "$base\[$index\]" $flop
    dict incr edges $edge
  }
}
puts "scan: chain ports by edge, $edges"

# SCAN ENABLE
# scan_en reaches every scan flop, clock gate and tile within its budget only
# over a tree of its own: a spine each way from the port along the collector
# strip, with a buffer under each tile's pin. That buffer drives the tile,
# the next stretch of the spine and two tap buffers: one for the clock gates
# nearest to it, which the clock reaches first, and one for a tree of
# buffers over the flops nearest to it. Repair leaves the tree as it is, and
# the spine and the trees' upper levels are routed on the upper layers.
set enable [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets scan_en]
set taps {}
set tile_loads {}
set other_loads {}
foreach iterm [$enable getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [iterm_location $iterm] x y
  if {[[[$iterm getInst] getMaster] getName] eq "rast_tile"} {
    lappend taps $x
    lappend tile_loads [list $x $iterm]
  } else {
    lappend other_loads [list $x $y $iterm]
  }
}
foreach load [concat $tile_loads $other_loads] {
  [lindex $load end] disconnect
}
set taps [lsort -real $taps]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set tap_nets {}
foreach side {west east} spine [list [lsort -real -decreasing $taps] $taps] {
  set net $enable
  set x $port_x
  foreach tap $spine {
    if {($side eq "west") != ($tap < $port_x)} continue
    set net [tree_run $trunk_buffer $net $x $tap $enable_trunk_y $trunk_step scan_enable_spine_[dict size $tap_nets]]
    dict set tap_nets $tap $net
    set x $tap
  }
}
proc nearest_tap {x} {
  set best ""
  foreach tap [dict keys $::tap_nets] {
    if {$best eq "" || abs($tap - $x) < abs($best - $x)} {
      set best $tap
    }
  }
  return $best
}
foreach load $tile_loads {
  [lindex $load 1] connect [dict get $tap_nets [nearest_tap [lindex $load 0]]]
}
set tap_loads {}
foreach load $other_loads {
  set kind [expr {[string match ICG* [[[[lindex $load 2] getInst] getMaster] getName]] ? "gates" : "flops"}]
  dict lappend tap_loads [list [nearest_tap [lindex $load 0]] $kind] $load
}
set enable_cells {}
set index 0
dict for {key items} $tap_loads {
  lassign $key tap kind
  set name scan_enable_[incr index]_$kind
  set tap_net [tree_buffer $trunk_buffer [dict get $tap_nets $tap] $tap [expr {$enable_trunk_y + 1.0}] ${name}_tap]
  lappend enable_cells [$block findInst ${name}_tap]
  lappend enable_cells {*}[fanout_tree $enable_buffer $tap_net $items $enable_fanout $name]
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_spine_* [$inst getName]]} {
    lappend enable_cells $inst
    set_net_routing -layers $trunk_layers [get_nets [[[$inst findITerm A] getNet] getName]]
  }
}
foreach inst $enable_cells {
  if {[regexp {_(up|tap)} [$inst getName]]} {
    set_net_routing -layers $enable_upper_layers [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
hold_tree $enable_cells
puts "scan_en: [llength $tile_loads] tiles and [llength $other_loads] other loads on [dict size $tap_nets] taps, [llength $enable_cells] buffers"

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
repair_timing -setup
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement

# CHECKS
check_constrained $bounded_endpoints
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
