# LEAKAGE RECOVERY
# Logic cells move to their RVT twin, those with the most setup slack first,
# in batches that are kept only while every path keeps the setup margin, hold
# stays at or above its floor and no slew or load limit is broken. A batch
# that fails is split in halves down to a few cells. The twins share their
# footprint and pins, so the routing stays as it is. Clock network cells,
# clock gates, tie cells, taps and fill keep their flavour, since they set
# the tree's arrivals or carry no logic.

proc rvt_twin {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

proc timing_state {} {
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc timing_holds {state setup_margin hold_floor slews loads} {
  lassign $state setup hold slew_count load_count
  expr {$setup >= $setup_margin && $hold >= $hold_floor && $slew_count <= $slews && $load_count <= $loads}
}

# Candidates as {slack inst twin}, most slack first. The cells named in keep
# stay as they are.
proc rvt_candidates {setup_margin {keep {}}} {
  set db [ord::get_db]
  set candidates {}
  set kept_cells {}
  foreach inst $keep {
    dict set kept_cells $inst 1
  }
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $kept_cells $inst]} continue
    set name [$master getName]
    if {[regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $name]} continue
    # The kit's FF views of the RVT two-input XOR and XNOR lack an arc that
    # their SS views have, so they would go untimed for hold at FF.
    if {[regexp {^XN?OR2x[12]_} $name]} continue
    set twin [rvt_twin $name]
    if {$twin eq "" || [set twin_master [$db findMaster $twin]] eq "NULL"} continue
    set slack inf
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
    if {$clocked || $slack == inf || $slack < $setup_margin} continue
    lappend candidates [list $slack $inst $twin_master]
  }
  lsort -real -decreasing -index 0 $candidates
}

proc swap_batch {batch} {
  foreach candidate $batch {
    lassign $candidate slack inst twin
    set original [$inst getMaster]
    $inst swapMaster $twin
    lappend swapped [list $inst $original]
  }
  return $swapped
}

proc undo_batch {swapped} {
  foreach entry $swapped {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }
}

# Tries a batch, splitting it on failure. Returns the number of cells kept.
proc try_batch {batch setup_margin hold_floor slews loads smallest} {
  set swapped [swap_batch $batch]
  if {[timing_holds [timing_state] $setup_margin $hold_floor $slews $loads]} {
    return [llength $batch]
  }
  undo_batch $swapped
  if {[llength $batch] <= $smallest} {
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  set kept [try_batch [lrange $batch 0 [expr {$half - 1}]] $setup_margin $hold_floor $slews $loads $smallest]
  incr kept [try_batch [lrange $batch $half end] $setup_margin $hold_floor $slews $loads $smallest]
  return $kept
}

# Only cells with the margin's slack move. Where the worst path is already
# under a margin, it may get no worse.
proc recover_leakage {setup_margin hold_margin {keep {}} {batch_size 512} {smallest 8}} {
  lassign [timing_state] setup hold slews loads
  set setup_floor [expr {min($setup, $setup_margin)}]
  set hold_floor [expr {min($hold, $hold_margin)}]
  puts [format "vt: before, setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $loads]
  set candidates [rvt_candidates $setup_margin $keep]
  puts "vt: [llength $candidates] candidates"
  set kept 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
    incr kept [try_batch $batch $setup_floor $hold_floor $slews $loads $smallest]
  }
  lassign [timing_state] setup hold slews_after loads_after
  puts [format "vt: %d cells moved to RVT, setup %.1f ps, hold %.1f ps, %d slew and %d load violations" \
    $kept $setup $hold $slews_after $loads_after]
  return $kept
}
