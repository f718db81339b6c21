# A buffer at x, y (microns) that net drives, and the new net it drives.
proc tree_buffer {master net x y name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers at least every step microns along y from x_from to x_to, the
# last one at x_to. Returns the net of the last.
proc tree_run {master net x_from x_to y step name} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x_from + ($x_to - $x_from) * $index / $count}]
    set net [tree_buffer $master $net $x $y ${name}_$index]
  }
  return $net
}

# A binary tree of equal branches along y from x, which net drives there, to
# the pins (a list of {x iterm}, sorted by x). Returns a dict of each pin's
# instance name and the net that reaches it.
proc tree_branches {master net x pins y step name} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] pin_x iterm
    set leaf [tree_run $master $net $x $pin_x $y $step ${name}_pin]
    $iterm connect $leaf
    return [dict create [[$iterm getInst] getName] $leaf]
  }
  set half [expr {[llength $pins] / 2}]
  set leaves {}
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {w e} {
    set centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set branch [tree_run $master $net $x $centre $y $step $name$side]
    set leaves [dict merge $leaves [tree_branches $master $branch $centre $part $y $step $name$side]]
  }
  return $leaves
}

# Items ({x y iterm}) split in halves across their longer extent until each
# part holds at most limit.
proc split_items {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set half [expr {[llength $items] / 2}]
  concat [split_items [lrange $items 0 [expr {$half - 1}]] $limit] [split_items [lrange $items $half end] $limit]
}

# A tree of buffers from net to the items ({x y iterm}), each buffer at the
# middle of the group it drives. The first master and limit serve the nets to
# the items, the last ones the levels above. Returns the new buffers.
proc fanout_tree {masters net items limits name} {
  set groups [split_items $items [lindex $limits 0]]
  if {[llength $groups] == 1} {
    foreach item $items {
      [lindex $item 2] connect $net
    }
    return {}
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $masters 0]]
  set buffers {}
  set level {}
  foreach group $groups {
    set x [mean [lmap item $group { lindex $item 0 }]]
    set y [mean [lmap item $group { lindex $item 1 }]]
    set inst [odb::dbInst_create $block $master ${name}_[llength $buffers]]
    set output [odb::dbNet_create $block ${name}_[llength $buffers]_net]
    [$inst findITerm Y] connect $output
    foreach item $group {
      [lindex $item 2] connect $output
    }
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $inst setPlacementStatus PLACED
    lappend buffers $inst
    lappend level [list $x $y [$inst findITerm A]]
  }
  concat $buffers [fanout_tree [lrange $masters end end] $net $level [lrange $limits end end] ${name}_up]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffers and nets of a tree are held against repair.
proc hold_tree {buffers} {
  foreach inst $buffers {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
    set_dont_touch [get_nets [string map {\\ {}} [[[$inst findITerm A] getNet] getName]]]
  }
}
