# SCAN PORT RUNS
# The tiles' chain ports stand on the west and east edges, up to 270 um from
# the tile pins that they join, and the functional mode gives them 500 ps
# budgets. Each such net runs along the collector region at its port's
# height, through repeaters at most port_run_step apart on the upper layers,
# and then up or down to its tile pin. A tile output drives a repeater beside
# its pin, since its own arc is timed with a light load.
# The runs are held against repair like the trunks. Only the last net of an
# input's run is left to hold repair. An output's run ends at its port, where
# the global routes' estimate, which clocks the top's registers late against
# the tiles', would have hold repair add delay that the routed top does not
# need.
set runs 0
set port_nets {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> direction chain]} continue
  set net [$port getNet]
  set tile_pin NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rast_tile"} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq "NULL"} continue
  lassign [iterm_location $tile_pin] pin_x pin_y
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set name scan_${direction}_run_$chain
  $tile_pin disconnect
  if {$direction eq "in"} {
    set last [tree_run $port_run_buffer $net $port_x $pin_x $port_y $port_run_step $name]
    $tile_pin connect $last
  } else {
    set source [odb::dbNet_create $block ${name}_source]
    $tile_pin connect $source
    set start_y [expr {$pin_y + ($port_y > $pin_y ? 1.0 : -1.0)}]
    set source [tree_buffer $port_run_buffer $source $pin_x $start_y ${name}_0]
    set last [tree_run $port_run_buffer $source $pin_x $port_x $port_y $port_run_step $name]
    set driver [$last getFirstDriverInst]
    [$driver findITerm Y] disconnect
    odb::dbNet_destroy $last
    [$driver findITerm Y] connect $net
    lappend port_nets $net
  }
  incr runs
}
foreach inst [$block getInsts] {
  if {![regexp {^scan_(in|out)_run_\d+_\d+$} [$inst getName]]} continue
  lappend port_run_cells $inst
  set_net_routing -layers $port_run_layers [get_nets [string map {\\ {}} [[[$inst findITerm A] getNet] getName]]]
}
hold_tree $port_run_cells
foreach net $port_nets {
  set_dont_touch [get_nets [string map {\\ {}} [$net getName]]]
}
puts "scan: $runs port nets laid as runs of [llength $port_run_cells] repeaters"
