source flow/rast_tile/setup.tcl
source flow/lib/pins.tcl

read_db $::env(CHECK_LAYOUT)

set passed 0
set failed 0
proc verdict {name faults} {
  if {[llength $faults]} {
    puts "FAIL $name: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]

# SETTINGS
set faults {}
if {$max_utilization > 0.60} { lappend faults "utilization of up to $max_utilization allowed" }
if {$top_routing_layer ne "M6"} { lappend faults "top routing layer $top_routing_layer, not M6" }
foreach range [list $signal_layers $clock_layers] {
  if {[lindex [split $range -] 1] ne $top_routing_layer} { lappend faults "layer range $range does not end at $top_routing_layer" }
}
if {$scan_max_length > 800} { lappend faults "chains of $scan_max_length flops allowed" }
verdict settings $faults

# DIE AND UTILIZATION
set utilization 0.58
set faults {}
set ratio [expr {$width / $height}]
if {abs($ratio - 2.0) > 0.02} { lappend faults [format "die %.2f x %.2f um, ratio %.3f" $width $height $ratio] }
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set used [expr {double($cell_area) / ([$core dx] * [$core dy])}]
puts [format "die %.2f x %.2f um, utilization %.1f%%" $width $height [expr {100 * $used}]]
if {$used < $utilization - 0.01 || $used > $utilization + 0.10} {
  lappend faults [format "utilization %.1f%% outside %.0f to %.0f%%" [expr {100 * $used}] [expr {100 * $utilization - 1}] [expr {100 * $utilization + 10}]]
}
verdict die $faults

# PIN SIDES
proc expected_edge {name} {
  switch -glob -- $name {
    chain_in_* { return west }
    chain_out_* { return east }
    mem_* { return north }
    gray_* - clk_core - rst_n - scan_* { return south }
    VDD - VSS { return supply }
  }
  return unknown
}

proc pin_box {port} {
  set boxes {}
  foreach pin [$port getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    return ""
  }
  lindex $boxes 0
}

set faults {}
set layer_faults {}
set pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set edge [expected_edge $name]
  if {$edge eq "supply"} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} { lappend layer_faults "$name has a pin on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set box [pin_box $port]
  if {$box eq ""} {
    lappend faults "$name has no single pin"
    continue
  }
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} { lappend layer_faults "$name is on [$layer getName]" }
  set on [dict create \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
  if {$edge eq "unknown" || ![dict get $on $edge]} {
    lappend faults "$name is not on the $edge edge"
  }
  dict set pins $name [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]]
}
verdict pin_sides $faults

# EAST TWINS
set faults {}
set m6_pitch [microns [[$tech findLayer M6] getPitch]]
foreach name [dict keys $pins] {
  if {![string match chain_in_* $name]} continue
  set twin [string map {chain_in_data chain_out_data chain_in_valid chain_out_valid chain_in_ready chain_out_ready} $name]
  if {![dict exists $pins $twin]} {
    lappend faults "$twin missing"
    continue
  }
  lassign [dict get $pins $name] - west_y west_layer
  lassign [dict get $pins $twin] - east_y east_layer
  if {abs($west_y - $east_y) > $m6_pitch + 1e-6 || $west_layer ne $east_layer} {
    lappend faults "$twin at $east_y on $east_layer, $name at $west_y on $west_layer"
  }
}
verdict east_twins $faults

# MEMORY PAIRS AND CLOCK PIN
set faults {}
foreach name [dict keys $pins] {
  if {![regexp {^mem_(\w+)\[(\d+)\]$} $name -> bus bit]} continue
  set port [expr {$bit / [dict get {ren 1 wen 1 raddr 7 waddr 7 wmask 4 wdata 64 rdata 64} $bus]}]
  set x [lindex [dict get $pins $name] 0]
  if {($port < 2) != ($x < $width / 2)} { lappend faults "$name of port $port at x $x" }
}
set clock_x [lindex [dict get $pins clk_core] 0]
if {abs($clock_x - $width / 2) > 1.0} { lappend faults "clk_core at x $clock_x" }
verdict memory_pairs $faults

# ROUTING LAYERS
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] has a strap on [$layer getName]"
      }
    }
  }
}
verdict routing_layers [lsort -unique $layer_faults]

# KEEP-OUTS
# The chain lane spans the chain pins. No register or port cell that a
# memory pin reaches through buffers may sit in it.
set faults {}
set lane_y [lmap name [dict keys $pins] { if {[string match chain_* $name]} { lindex [dict get $pins $name] 1 } else continue }]
set lane_low [tcl::mathfunc::min {*}$lane_y]
set lane_high [tcl::mathfunc::max {*}$lane_y]
puts [format "chain lane %.2f to %.2f um" $lane_low $lane_high]
foreach name [dict keys $pins] {
  if {![string match mem_* $name]} continue
  foreach inst [port_cells $name $fanin_depth] {
    set box [$inst getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y >= $lane_low && $y <= $lane_high} { lappend faults "[$inst getName] of $name at y $y" }
  }
}
set keepouts 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMax] == [$core yMax]} { incr keepouts }
}
if {$keepouts != 2} { lappend faults "$keepouts keep-outs under the memory pins, not 2" }
verdict keepouts $faults

# SCAN CHAINS
# Each chain is followed from scan_in through buffers and inverters to the
# scan input of the next flop, and on to scan_out.
proc next_links {net} {
  set links {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { lappend links [list port [$port getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend links [list flop $inst] }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend links {*}[next_links [$output getNet]]
        }
      }
    }
  }
  return $links
}

set faults {}
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} { lappend faults "[llength $plain] registers without scan, such as [lindex $plain 0]" }
set chain_count [expr {([dict size $flops] + 799) / 800}]
set in_count [llength [lsearch -all [dict keys $pins] scan_in*]]
set out_count [llength [lsearch -all [dict keys $pins] scan_out*]]
if {$in_count != $chain_count || $out_count != $chain_count} {
  lappend faults "$in_count scan inputs and $out_count scan outputs for [dict size $flops] flops, not $chain_count each"
}
set traced {}
for {set chain 0} {$chain < $in_count} {incr chain} {
  set order {}
  set links [next_links [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {1} {
    if {[llength $links] != 1} {
      lappend faults "chain $chain forks or ends after [llength $order] flops"
      break
    }
    lassign [lindex $links 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $item" }
      break
    }
    set name [$item getName]
    if {[dict get $flops $name]} {
      lappend faults "chain $chain meets $name again"
      break
    }
    dict set flops $name 1
    lappend order [string map {\\ {}} $name]
    set links [next_links [[$item findITerm QN] getNet]]
  }
  puts "chain $chain: [llength $order] flops"
  if {[llength $order] > 800} { lappend faults "chain $chain holds [llength $order] flops" }
  lappend traced $chain $order
}
set missed [llength [lsearch -all [dict values $flops] 0]]
if {$missed} { lappend faults "$missed flops on no chain" }
verdict scan_chains $faults

# CHAIN ORDER FILE
set faults {}
set recorded {}
set channel [open $results/scan_chains_placed.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set recorded $chain {}
  } else {
    dict lappend recorded $chain $line
  }
}
close $channel
foreach {chain order} $traced {
  if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne $order} {
    lappend faults "chain $chain differs from the layout"
  }
}
verdict chain_order_file $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
