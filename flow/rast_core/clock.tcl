source flow/rast_core/setup.tcl
source flow/lib/sdc.tcl
source flow/lib/pins.tcl
source flow/lib/trees.tcl
source flow/rast_core/clocks.tcl

read_db $results/3_place.odb

# TIMING
# Hold is repaired in both modes and at both corners.
set modes [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)]
read_scenes $modes $liberty_files $fast_liberty_files
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]

# BLOCK CLOCK PINS
# The tiles and the memories leave the core clock while the register trees
# are built. The tiles then get a trunk of their own, and the memories are
# hung on the trees where the arrival matches their registers'.
set clock_net [[$block findBTerm clk_core] getNet]
set tile_pins {}
set regfile_pins {}
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch [[$inst getMaster] getName] {
    rast_tile {
      lappend tile_pins $iterm
    }
    fakeregfile_128x64 {
      regexp {u_tile_mem(\d)} [$inst getName] -> tile
      dict lappend regfile_pins $tile $iterm
    }
    fakeram_256x128 {
      lappend bank_pins $iterm
    }
  }
}
if {[llength $tile_pins] != 8 || [dict size $regfile_pins] != 8 || [llength $bank_pins] != 2} {
  error "clk_core reaches [llength $tile_pins] tiles, the register files of [dict size $regfile_pins] tiles and [llength $bank_pins] bank SRAMs"
}
foreach iterm [concat $tile_pins {*}[dict values $regfile_pins] $bank_pins] {
  $iterm disconnect
}

# REGISTER TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_tree_skew

# TILE TRUNK
# The trunk leaves port_x and trunk_y, where the balance's delay cells go,
# and trunk_leaves, each tile's leaf net.
source $clock_trunk_script

# BALANCE
# The top's registers are brought to the mean arrival of the tiles'
# registers at FF, where hold binds, by delay cells ahead of the trunk or of
# the register trees. The tiles' path is mostly trunk wire, and the top's
# mostly cells, so the top's runs ahead at FF once the two meet at SS (25 ps
# in top layout 9, which the top's outputs and chain hops then paid for in
# hold buffers). The top's registers now come that much later at SS, where
# setup has the room.
set ::clock_tree_built 1
dict for {mode files} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
set delay_step [expr {$clock_tree_skew / 2}]
set start_lead [expr {[tile_lead_at_fast func_fast] - $balance_lead}]
for {set round 0} {$round < 40} {incr round} {
  set lead [tile_lead_at_fast func_fast]
  set tiles [mean [lmap name [dict keys $trunk_leaves] { tile_register_arrival $name }]]
  set top [top_register_arrival]
  puts [format "balance %d: tiles' registers %.1f after the top's at FF, %.1f at SS" $round $lead [expr {$tiles - $top}]]
  set lead [expr {$lead - $balance_lead}]
  if {abs($lead) < $delay_step / 2 || $lead * $start_lead < 0} break
  if {$lead > 0} {
    set loads [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "trunk_entry"} { set iterm } else continue }]
    set location [list $port_x [expr {$trunk_y - 2.0}]]
  } else {
    set loads [list [[$block findInst trunk_entry] findITerm A]]
    set location [list $port_x $trunk_y]
  }
  delay_ahead $loads $location clock_delay_$round
  estimate_parasitics -placement
}

# MEMORY CLOCK PINS
# Each pair of register files gets a driver in its channel, fed from its
# tile's trunk leaf, and the bank SRAMs one fed from the nearest register
# tree buffer that is early enough. Delay cells go in ahead of a driver until
# the pins' arrival is within macro_clock_tolerance of the target.
# Each driver sits where its pins face each other, and is fed from its tile's
# trunk leaf, or for the bank SRAMs from the nearest register tree buffer
# that is early enough.
proc hang_pins {source pins location name} {
  set driver [tree_buffer $::clock_root_buffer $source {*}$location $name]
  $driver setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $driver
  }
}

dict for {tile iterms} $regfile_pins {
  set pairs {}
  foreach iterm $iterms {
    regexp {u_port(\d)} [[$iterm getInst] getName] -> port
    dict lappend pairs [expr {$port / 2}] $iterm
  }
  dict for {pair members} $pairs {
    set xs [lmap iterm $members { lindex [iterm_location $iterm] 0 }]
    set ys [lmap iterm $members { lindex [iterm_location $iterm] 1 }]
    set location [list [mean $xs] [expr {[tcl::mathfunc::min {*}$ys] - 1.0}]]
    hang_pins [dict get $trunk_leaves u_tile$tile] $members $location regfile_clock_${tile}_$pair
  }
}

set feeders [feeder_clock_pins]
set target [macro_target $macro_clock_offset feeder_arrival]
set xs [lmap iterm $bank_pins { lindex [iterm_location $iterm] 0 }]
set ys [lmap iterm $bank_pins { lindex [iterm_location $iterm] 1 }]
if {$bank_clock_side eq "north"} {
  set tops [lmap iterm $bank_pins { microns [[[$iterm getInst] getBBox] yMax] }]
  set location [list [mean $xs] [expr {[tcl::mathfunc::max {*}$tops] + $halo + 1.0}]]
} else {
  set lefts [lmap iterm $bank_pins { microns [[[$iterm getInst] getBBox] xMin] }]
  set location [list [expr {[tcl::mathfunc::min {*}$lefts] - $halo - 1.0}] [mean $ys]]
}
# The source is a buffer of the core clock's own ungated tree. The clk_fab
# tree and the gated branches have buffers of the same kind nearby.
set source $clock_net
set nearest inf
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_core [$inst getName]]} continue
  set output [$inst getFirstOutput]
  set arrival [get_property [sta_pin $output] arrival_max_rise]
  lassign [iterm_location $output] x y
  set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
  if {$arrival < $target - 2 * $delay_step && $distance < $nearest} {
    set nearest $distance
    set source [$output getNet]
  }
}
hang_pins $source $bank_pins $location bank_clock

set alignment {}
dict for {name target} [memory_clock_drivers] {
  dict set alignment $name [tune_memory_clock $name $target {estimate_parasitics -placement}]
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the trees exist.
read_scenes_again $modes
set lead [tile_lead_at_fast func_fast]
tighten_output_hold $modes clk_core [core_clock_outputs] [expr {$output_hold_margin + max(0.0, $lead)}]
estimate_parasitics -placement

# SCAN ORDER
source flow/lib/scan.tcl
puts "scan: [reorder_chains $results/scan_chains_placed.txt $results/scan_chains.txt] scan inputs take a new driver"

# SYNCHRONIZER STAGES
# The shift constraints leave the clk_core scan enables free, so the crossing
# search follows both inputs of every clk_core scan flop. A first stage whose
# chain goes on to another register then feeds two flops, which the
# synchronizer and reset schemes forbid. Each first stage is therefore
# followed on its chain by its own second stage.
set flops {}
foreach flop [scan_flops] {
  dict set flops [string map {\\ {}} [$flop getName]] $flop
}
set chains [read_chain_order $results/scan_chains.txt]
set order_channel [open $results/scan_chains.txt w]
set moved 0
dict for {header names} $chains {
  foreach name $names {
    if {![regexp {^(.*\.u_sync[^.]*)\.meta(\[[0-9]+\])?(\$.*)$} $name -> prefix bit suffix]} continue
    set second "$prefix.data_out$bit$suffix"
    set first_index [lsearch -exact $names $name]
    set second_index [lsearch -exact $names $second]
    if {$second_index < 0 || $first_index == [llength $names] - 1 || $second_index == 0 || $second_index == [llength $names] - 1} {
      error "$name cannot take its second stage next on its chain"
    }
    if {$second_index == $first_index + 1} continue
    set names [lreplace $names $second_index $second_index]
    set names [linsert $names [lsearch -exact $names $name]+1 $second]
    incr moved
  }
  puts $order_channel $header
  set previous ""
  foreach name $names {
    set flop [dict get $flops $name]
    if {$previous ne ""} {
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$previous getName]"]
        $output connect $net
      }
      set input [$flop findITerm SI]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
    }
    puts $order_channel $name
    set previous $flop
  }
}
close $order_channel
puts "scan: $moved synchronizer second stages moved behind their first stages"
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
check_constrained $bounded_endpoints
check_supplies {VDD VSS}
check_clock_tree clk_core $clock_max_insertion $clock_max_skew
check_clock_tree clk_fab $clock_max_insertion $clock_max_skew

# REPORTS
set report $results/4_cts.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
set channel [open $report a]
foreach name [dict keys $trunk_leaves] {
  puts $channel [format "%s registers at %.1f" $name [tile_register_arrival $name]]
}
puts $channel [format "top registers at %.1f" [top_register_arrival]]
puts $channel [format "tiles' registers %.1f after the top's at FF" [tile_lead_at_fast func_fast]]
dict for {name figures} $alignment {
  lassign $figures arrival target
  puts $channel [format "%s pins clocked at %.1f for %.1f" $name $arrival $target]
}
close $channel
report_clock_latency -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

write_db $results/4_cts.odb
write_def $results/4_cts.def
