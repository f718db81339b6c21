# Ports and endpoints that match a pattern of exempt may stay untimed, such
# as an asynchronous input and its synchronizer's first stage, which only a
# set_max_delay bounds.
proc check_constrained {{exempt {}}} {
  with_output_to_variable report {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]
  }
  if {$clean} return
  set faults {}
  set section ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
    if {$line eq ""} continue
    set allowed 0
    foreach pattern $exempt {
      if {[string match $pattern $line]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend faults "$section: $line"
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "the constraints leave ports, registers or endpoints untimed"
  }
}

proc check_supplies {nets} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected: [lrange $unconnected 0 9]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

# Each block instance is fixed, lies within the core on the manufacturing grid
# and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# Early and late clock arrival at each flop's clock pin. With several scenes
# the early one is the fastest scene's. Clock gates and blocks are no sinks.
proc register_clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} continue
    dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Insertion is the latest arrival at a flop's clock pin. Skew is the spread
# of the arrivals taken midway between early and late, so that the derates
# do not count as skew.
proc check_clock_tree {clock max_insertion max_skew} {
  set insertion 0.0
  set earliest inf
  set latest -inf
  dict for {pin times} [register_clock_arrivals $clock] {
    lassign $times early late
    set insertion [expr {max($insertion, $late)}]
    set middle [expr {($late + $early) / 2}]
    set earliest [expr {min($earliest, $middle)}]
    set latest [expr {max($latest, $middle)}]
  }
  set skew [expr {$latest - $earliest}]
  puts [format "clock %s: insertion %.1f, skew %.1f" $clock $insertion $skew]
  if {$insertion > $max_insertion || $skew > $max_skew} {
    error [format "clock %s misses its tree targets: insertion %.1f of %.1f, skew %.1f of %.1f" \
      $clock $insertion $max_insertion $skew $max_skew]
  }
  list $insertion $skew
}
