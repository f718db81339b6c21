proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_$flavor
  }
  return ""
}

proc swap_scan_flops {enable_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    error "no net $enable_name for the scan enable"
  }
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $refused]} {
    error "[llength $refused] registers have no scan twin: [lrange $refused 0 9]"
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The RTL drives a block's scan outputs with a constant, through a tie cell
# and port buffers. These go before the chains take the ports over.
proc remove_constant_driver {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set master_name [[$driver getMaster] getName]
  if {![regexp {^(TIELO|BUF)} $master_name]} {
    error "[$net getName] is driven by [$driver getName] ($master_name), not by a tie cell or buffer"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  set removed 1
  foreach input $inputs {
    set loads [llength [$input getBTerms]]
    foreach iterm [$input getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr removed [remove_constant_driver $input]
      odb::dbNet_destroy $input
    }
  }
  return $removed
}

proc free_scan_outputs {{names {}}} {
  if {![llength $names]} {
    set names [port_names scan_out*]
  }
  set removed 0
  foreach name $names {
    incr removed [remove_constant_driver [[[ord::get_db_block] findBTerm $name] getNet]]
  }
  return $removed
}

# The RTL declares every chain's ports, and a netlist that needs more chains
# than it declares stops the run.
proc check_scan_ports {chain_count {first_chain 0}} {
  set block [ord::get_db_block]
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    foreach base {scan_in scan_out} {
      if {[$block findBTerm "$base\[$chain\]"] eq "NULL"} {
        error "the RTL declares no $base\[$chain\] for chain $chain"
      }
    }
  }
}

# Rows of flops in bands of band_height, alternating in x, upwards or downwards.
proc snake_order {flops band_height upwards} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set band [expr {([$box yMin] + [$box yMax]) / 2 / $band_height}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$upwards ? "-increasing" : "-decreasing"}] $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Flops grouped by the net at their clock pins, the groups in order of their
# mean x, each group snaked on its own, in turn upwards and downwards.
proc clock_group_order {flops band_height} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    lappend keyed [list [mean [lmap flop $members { lindex [$flop getLocation] 0 }]] $members]
  }
  set order {}
  set upwards 1
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[snake_order [lindex $entry 1] $band_height $upwards]
    set upwards [expr {!$upwards}]
  }
  return $order
}

# Each chain takes an equal share of the flops sorted by x. It runs up the
# left half of its share from its scan input and down the right half to its
# scan output, so that both ends lie near the south edge. With
# group_by_clock, the share is taken group by group as clock_group_order
# gives it instead, so that a shift path leaves a clock group only once.
# Chains are numbered from first_chain. No flop whose name matches
# avoid_last ends a chain.
# The flop nearest to each of a chain's placed ports moves to that end of the
# chain, so that the port paths stay short.
proc ends_near_ports {order input_name output_name} {
  foreach name [list $input_name $output_name] end {0 end} {
    set pins [[[ord::get_db_block] findBTerm $name] getBPins]
    if {![llength $pins]} {
      error "$name is not placed"
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 0
    set best inf
    for {set index 0} {$index < [llength $order]} {incr index} {
      lassign [[lindex $order $index] getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set flop [lindex $order $nearest]
    set order [lreplace $order $nearest $nearest]
    set order [expr {$end eq "end" ? [concat $order [list $flop]] : [concat [list $flop] $order]}]
  }
  return $order
}

proc stitch_flops {flops first_chain chain_count band_height order_channel {avoid_last {}} {group_by_clock 0} {ends_at_ports 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] $flop]
  }
  set flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set total [llength $flops]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set share [lrange $flops [expr {$index * $total / $chain_count}] [expr {($index + 1) * $total / $chain_count - 1}]]
    if {$group_by_clock} {
      set order [clock_group_order $share $band_height]
    } else {
      set half [expr {[llength $share] / 2}]
      set order [concat \
        [snake_order [lrange $share 0 [expr {$half - 1}]] $band_height 1] \
        [snake_order [lrange $share $half end] $band_height 0]]
    }
    if {$ends_at_ports} {
      set order [ends_near_ports $order "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    if {$avoid_last ne ""} {
      for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match $avoid_last [string map {\\ {}} [[lindex $order $last] getName]]]} break
      }
      if {$last < 0} {
        error "chain $chain holds only flops that may not end it"
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    puts $order_channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$input_buffer findITerm A] connect [$block findNet "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm Y] connect $previous
    place_at_port $input_buffer "scan_in\[$chain\]" [lindex $order 0]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
        $output connect $previous
      }
      puts $order_channel [string map {\\ {}} [$flop getName]]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [$block findNet "scan_out\[$chain\]"]
    place_at_port $buffer "scan_out\[$chain\]" [lindex $order end]
  }
}

# A chain's end buffers stand at their ports, so that the port sees one cell
# and a short wire, and a timing view of the block matches its netlist there.
# A port not yet placed takes the buffer beside the chain's flop instead.
proc place_at_port {buffer port_name flop} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set pins [$port getBPins]
  if {[llength $pins]} {
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set box [$flop getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {chain_count band_height order_file {group_by_clock 0} {ends_at_ports 0}} {
  set order_channel [open $order_file w]
  stitch_flops [scan_flops] 0 $chain_count $band_height $order_channel {} $group_by_clock $ends_at_ports
  close $order_channel
}

# The clock gate, or else the clock net at the root, that a clock net hangs
# from, followed up through the tree's buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set input [$driver findITerm A]
    if {[string match ICG* [[$driver getMaster] getName]] || $input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  error "[$net getName] hangs from more than 64 buffers"
}

# Early clock arrival at each flop's clock pin, by the flop's name.
proc flop_clock_arrivals {} {
  set arrivals {}
  foreach cell [all_registers -edge_triggered -cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set arrivals [[sta::sta_to_db_inst $cell] getName] [get_property $pin arrival_min_rise]
      }
    }
  }
  return $arrivals
}

proc read_chain_order {order_file} {
  set chains {}
  set channel [open $order_file]
  while {[gets $channel line] >= 0} {
    if {[string match "chain *" $line]} {
      set header $line
      dict set chains $header {}
    } else {
      dict lappend chains $header $line
    }
  }
  close $channel
  return $chains
}

# Once the tree stands, each chain keeps its flops, its ends and the order of
# its clock gates' groups. Within a group the flops follow their leaf nets
# from the latest mean arrival to the earliest, and the flops of one leaf keep
# their order. A shift path between two leaves then launches no earlier than
# it captures, so the skew counts for hold, not against it. Returns the
# number of scan inputs that changed driver.
proc reorder_chains {placed_file order_file} {
  set arrivals [flop_clock_arrivals]
  set flops {}
  foreach flop [scan_flops] {
    dict set flops [string map {\\ {}} [$flop getName]] $flop
  }
  set changed 0
  set order_channel [open $order_file w]
  dict for {header names} [read_chain_order $placed_file] {
    set groups {}
    foreach name [lrange $names 1 end-1] {
      set flop [dict get $flops $name]
      set leaf [[$flop findITerm CLK] getNet]
      dict lappend groups [clock_source $leaf] [list [$leaf getName] $flop]
    }
    set order [list [dict get $flops [lindex $names 0]]]
    dict for {source members} $groups {
      set leaves {}
      foreach member $members {
        dict lappend leaves [lindex $member 0] [lindex $member 1]
      }
      set keyed {}
      dict for {leaf leaf_flops} $leaves {
        set times [lmap flop $leaf_flops { dict get $arrivals [$flop getName] }]
        lappend keyed [list [mean $times] $leaf_flops]
      }
      foreach entry [lsort -real -decreasing -index 0 $keyed] {
        lappend order {*}[lindex $entry 1]
      }
    }
    if {[llength $names] > 1} {
      lappend order [dict get $flops [lindex $names end]]
    }

    puts $order_channel $header
    set previous ""
    foreach flop $order {
      if {$previous ne ""} {
        set output [$previous findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$previous getName]"]
          $output connect $net
        }
        set input [$flop findITerm SI]
        if {[$input getNet] ne $net} {
          $input disconnect
          $input connect $net
          incr changed
        }
      }
      puts $order_channel [string map {\\ {}} [$flop getName]]
      set previous $flop
    }
  }
  close $order_channel
  return $changed
}
