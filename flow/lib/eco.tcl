# Adds hold buffers on a routed database until every endpoint meets margin.
# Cells that were there stay locked while the new ones are legalized, and
# only the nets whose pins changed lose their wires. The caller routes them
# again. Returns the number of cells added or changed and of nets reopened.
proc mend_hold {margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }

  remove_fillers
  global_route -start_incremental
  hold_repair $margin

  # LEGALIZE NEW CELLS
  set touched {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    lappend touched $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # REOPEN TOUCHED NETS
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return [list [llength $touched] [dict size $nets]]
}
