# TILE TRUNK
# A binary tree of equal branches along the collector strip, from the middle
# of the tiles' row to their clock pins, with a buffer at least every
# trunk_step, so that every tile sees the same wire and the same cells. It is
# routed on the upper layers.
set clock_net [[$block findBTerm clk_core] getNet]
set pins {}
foreach iterm $tile_pins {
  lassign [iterm_location $iterm] x pin_y
  lappend pins [list $x $iterm]
}
set pins [lsort -real -index 0 $pins]
set trunk_y [expr {$pin_y - $trunk_depth}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set centre [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
set entry [tree_buffer $trunk_buffer $clock_net $port_x $trunk_y trunk_entry]
set root [tree_run $trunk_buffer $entry $port_x $centre $trunk_y $trunk_step trunk_root]
set trunk_leaves {}
dict for {tile net} [tree_branches $trunk_buffer $root $centre $pins $trunk_y $trunk_step trunk_] {
  dict set trunk_leaves [string map {\\ {}} $tile] $net
}
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  }
}
