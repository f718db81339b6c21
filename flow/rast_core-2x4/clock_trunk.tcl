# TILE TRUNK
# An H in the collector region: from the core clock's port on the east edge
# along the region's middle to the root between the second and third tile
# columns, to the middle of each half, to each column, and there up to the
# upper tile's clock pin and down to the lower tile's. Every tile sees the
# same wire and the same cells, with a buffer at least every trunk_step, and
# the trunk is routed on the upper layers.
proc h_branches {net x columns y name} {
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] column_x upper lower
    set node [tree_run $::trunk_buffer $net $x $column_x $y $::trunk_step ${name}_column]
    set leaves {}
    foreach iterm [list $upper $lower] side {n s} {
      lassign [iterm_location $iterm] pin_x pin_y
      set leaf_y [expr {$side eq "n" ? $pin_y - $::trunk_depth : $pin_y + $::trunk_depth}]
      set leaf [tree_buffer $::trunk_buffer $node $pin_x $leaf_y ${name}_$side]
      $iterm connect $leaf
      dict set leaves [string map {\\ {}} [[$iterm getInst] getName]] $leaf
    }
    return $leaves
  }
  set half [expr {[llength $columns] / 2}]
  set leaves {}
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] side {w e} {
    set centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set branch [tree_run $::trunk_buffer $net $x $centre $y $::trunk_step $name$side]
    set leaves [dict merge $leaves [h_branches $branch $centre $part $y $name$side]]
  }
  return $leaves
}

# Columns, west to east: {x upper_pin lower_pin}, the upper tile in R0 and
# the lower one in R180.
set clock_net [[$block findBTerm clk_core] getNet]
set uppers {}
set lowers {}
foreach iterm $tile_pins {
  lassign [iterm_location $iterm] x y
  if {[[$iterm getInst] getOrient] eq "R180"} {
    lappend lowers [list $x $y $iterm]
  } else {
    lappend uppers [list $x $y $iterm]
  }
}
set uppers [lsort -real -index 0 $uppers]
set lowers [lsort -real -index 0 $lowers]
if {[llength $uppers] != 4 || [llength $lowers] != 4} {
  error "expected four tiles in each row, found [llength $uppers] in R0 and [llength $lowers] in R180"
}
set columns {}
foreach upper $uppers lower $lowers {
  lappend columns [list [expr {([lindex $upper 0] + [lindex $lower 0]) / 2}] [lindex $upper 2] [lindex $lower 2]]
}
set trunk_y [expr {([lindex $uppers 0 1] + [lindex $lowers 0 1]) / 2}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_x [expr {$port_x - $trunk_depth}]
set centre [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2.0}]
set entry [tree_buffer $trunk_buffer $clock_net $port_x $trunk_y trunk_entry]
set root [tree_run $trunk_buffer $entry $port_x $centre $trunk_y $trunk_step trunk_root]
set trunk_leaves [h_branches $root $centre $columns $trunk_y trunk_]
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  }
}
