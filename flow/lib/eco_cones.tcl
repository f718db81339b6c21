# FUNCTIONAL ECO
# The changed registers' fan-in cones come from the synthesized netlist of
# the changed RTL, as flow/lib/eco_cones.py lists them in cone_cells,
# cone_registers and cone_register_outputs. Gate and net names differ from
# one synthesis to the next, so a cone's leaves are found by register name,
# port, constant or a net of the released layout with the same function.

# Register instances by their RTL names, without the suffix that synthesis
# appends.
proc registers_by_name {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set name [string map {\\ {}} [$inst getName]]
      dict set registers [lindex [split $name $] 0] $inst
    }
  }
  return $registers
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# An input port feeds the core through its port buffer, so a cone takes the
# buffer's output and leaves the port with one load.
proc port_source {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "the cone reads $name, which is no port of the block"
  }
  set net [$port getNet]
  set loads [input_iterms $net]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[output_iterm_of $buffer] getNet]
    }
  }
  return $net
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net that a cone reference names. New nets and tie cells take the
# prefix.
proc cone_net {reference prefix} {
  global cone_registers_found
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      if {![dict exists $cone_registers_found $name]} {
        error "the cone reads register $name, which the database lacks"
      }
      set iterm [[dict get $cone_registers_found $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}[string map {. _ [ _ ] _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_source $name]
    }
    existing {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the cone takes net $name of the released layout, which the database lacks"
      }
      return $net
    }
    const {
      set net [$block findNet "${prefix}tie_$name"]
      if {$net eq "NULL"} {
        set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}tie_$name"]
        set net [odb::dbNet_create $block "${prefix}tie_$name"]
        [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      }
      return $net
    }
  }
  error "unknown cone reference $reference"
}

# Builds the cones and the new registers, hooks the changed registers' D
# pins to them and returns the new instances and the nets that the changed
# registers left.
proc import_cones {prefix} {
  global cone_cells cone_registers cone_registers_found
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cone_registers_found [registers_by_name]
  set added {}
  set left {}

  # NEW REGISTERS
  # They are scan flops from the start, since the block is already stitched.
  foreach entry $cone_registers {
    lassign $entry name master state
    if {$state ne "new"} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      error "register $name ($master) has no scan twin"
    }
    # Brackets in the name are escaped, as in the released instances' names,
    # so that the DEF and the netlist do not read them as bus bits.
    set flop [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    dict set cone_registers_found [lindex [split $name $] 0] $flop
    lappend added $flop
  }

  # CONE CELLS
  foreach entry $cone_cells {
    lassign $entry name master terms
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $terms {
      [$inst findITerm $pin] connect [cone_net $reference $prefix]
    }
    lappend added $inst
  }
  foreach tie [list [$block findInst "${prefix}tie_0"] [$block findInst "${prefix}tie_1"]] {
    if {$tie ne "NULL"} {
      lappend added $tie
    }
  }

  # D PINS
  foreach entry $cone_registers {
    lassign $entry name master state input
    set flop [dict get $cone_registers_found [lindex [split $name $] 0]]
    set pin [$flop findITerm D]
    if {$state eq "changed"} {
      lappend left [[$pin getNet] getName]
      $pin disconnect
    }
    $pin connect [cone_net $input $prefix]
  }
  return [list $added $left]
}

# Removes the cells that drive nothing any more, back from the named nets,
# and returns their names.
proc sweep_dead_logic {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [input_iterms $net]]} {
      continue
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|ICG|TAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set outputs {}
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $other
        if {[llength [input_iterms $other]] || [llength [$other getBTerms]]} {
          set loaded 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$loaded} {
      continue
    }
    lappend removed [string map {\\ {}} [$inst getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {![llength [$output getITerms]]} {
        odb::dbNet_destroy $output
      }
    }
    lappend names {*}$inputs
  }
  return $removed
}

# Places each new cell at the mean of the placed cells that share its nets,
# a few rounds so that cells deep in a cone follow their neighbours.
proc seed_placement {insts} {
  set new [dict create]
  foreach inst $insts {
    dict set new $inst 1
  }
  set position [dict create]
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $new $neighbour]} {
            if {[dict exists $position $neighbour]} {
              lassign [dict get $position $neighbour] x y
              lappend xs $x
              lappend ys $y
            }
          } elseif {[$neighbour isPlaced]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        dict set position $inst [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $position $inst]} {
      error "no placed neighbour for [$inst getName]"
    }
    lassign [dict get $position $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Each new register takes the clock net of the nearest register that shares
# its clock in the changed RTL, and enters that register's scan chain just
# ahead of it. Returns the chain order file's insertions as pairs.
proc hook_new_registers {} {
  global cone_registers cone_registers_found
  set block [ord::get_db_block]
  set insertions {}
  foreach entry $cone_registers {
    lassign $entry name master state input siblings
    if {$state ne "new"} {
      continue
    }
    set flop [dict get $cone_registers_found [lindex [split $name $] 0]]
    lassign [$flop getLocation] x y
    set nearest ""
    set best 0
    foreach sibling $siblings {
      set other [dict get $cone_registers_found $sibling]
      if {$other eq $flop || ![string match SDF* [[$other getMaster] getName]]} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no stitched register shares the clock of $name"
    }
    foreach pin {CLK SE} {
      [$flop findITerm $pin] connect [[$nearest findITerm $pin] getNet]
    }
    set scan_input [$nearest findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[string map {. _ [ _ ] _ $ _} $name]_scan"]
    }
    $scan_input connect [$output getNet]
    lappend insertions [string map {\\ {}} [$flop getName]] [string map {\\ {}} [$nearest getName]]
  }
  return $insertions
}

# Writes the chain order again with each new register ahead of the register
# that it was stitched in front of.
proc write_chain_order {old_file new_file insertions} {
  set ahead [dict create]
  foreach {flop next} $insertions {
    dict lappend ahead $next $flop
  }
  set chains {}
  set channel [open $old_file]
  while {[gets $channel line] >= 0} {
    if {[string match "chain *" $line]} {
      lappend chains [list [join [lrange $line 0 3]] {}]
      continue
    }
    set chain [lindex $chains end]
    set members [lindex $chain 1]
    if {[dict exists $ahead $line]} {
      lappend members {*}[dict get $ahead $line]
      dict unset ahead $line
    }
    lappend members $line
    lset chains end [list [lindex $chain 0] $members]
  }
  close $channel
  if {[dict size $ahead]} {
    error "no chain holds [dict keys $ahead]"
  }
  set channel [open $new_file w]
  foreach chain $chains {
    lassign $chain header members
    puts $channel "$header [llength $members]"
    foreach member $members {
      puts $channel $member
    }
  }
  close $channel
}

# Spreads the new cells from their seeds to the given density, if one is
# given, and legalizes them, with every other cell locked.
proc legalize_new_cells {insts density} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $insts {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$density ne ""} {
    global_placement -skip_initial_place -density $density
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Takes the wires off the named nets, so that the router routes them again.
proc reopen_nets {names} {
  set block [ord::get_db_block]
  set reopened 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr reopened
  }
  return $reopened
}

proc signal_nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# The router's own repair options come from a hook file, which the stage
# reads first. Without one, plain repairs stand in.
if {[info commands eco_repair_setup] eq ""} {
  proc eco_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin
  }
}
if {[info commands eco_repair_hold] eq ""} {
  proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
  }
}

# Repairs setup and hold on a routed database. The released cells are held
# by dont_touch and locked in place throughout, since the repairs may shift
# neighbours to make room for a buffer. The new cells are legalized, and only
# the nets whose pins changed lose their wires. The caller routes them again.
# Returns the number of cells added or changed and of nets reopened.
proc repair_routed {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }

  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_design
  eco_repair_setup $setup_margin
  eco_repair_hold $hold_margin

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster]} {
      lappend touched $inst
    }
  }
  legalize_new_cells $touched {}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set reopened [reopen_nets [signal_nets_of $touched]]
  global_route -end_incremental
  return [list [llength $touched] $reopened]
}
