proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc port_names {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  lsort -dictionary $names
}

proc bus_bits {bus low high} {
  set block [ord::get_db_block]
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    set name "$bus\[$bit\]"
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    lappend names $name
  }
  return $names
}

# Bands along an edge that the strap pairs of a grid cover, widened by
# clearance. The offset places the centre of each pair's first strap, counted
# from the core's lower-left corner, as pdngen draws them.
proc strap_bands {strap core_origin core_extent clearance} {
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set pitch [dict get $strap pitch]
  set bands {}
  for {set centre [expr {$core_origin + [dict get $strap offset]}]} {$centre < $core_origin + $core_extent} {set centre [expr {$centre + $pitch}]} {
    lappend bands [list [expr {$centre - $width / 2 - $clearance}] [expr {$centre + 1.5 * $width + $spacing + $clearance}]]
  }
  return $bands
}

# Centres of the pins already on an edge, along that edge.
proc edge_pin_centres {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centres {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
          north { set on [expr {[$box yMax] == [$die yMax]}]; set along $x }
          south { set on [expr {[$box yMin] == [$die yMin]}]; set along $x }
          west { set on [expr {[$box xMin] == [$die xMin]}]; set along $y }
          east { set on [expr {[$box xMax] == [$die xMax]}]; set along $y }
        }
        if {$on} {
          lappend centres [microns $along]
        }
      }
    }
  }
  return $centres
}

# Free track positions for count pins, step tracks apart, centred as near
# centre as the edge allows. A track is free if it lies outside the bands and
# no pin on the edge is within step tracks of it.
proc edge_slots {edge layer_name count step centre bands} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set tracks [lmap track $tracks { microns $track }]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set taken [edge_pin_centres $edge]
  set reach [expr {$step * $pitch - $pitch / 4}]
  set margin [expr {4 * $pitch}]
  set low [expr {[lindex $tracks 0] + $margin}]
  set high [expr {[lindex $tracks end] - $margin}]
  set slots {}
  set next $low
  foreach track $tracks {
    if {$track < $next || $track > $high} continue
    set free 1
    foreach band $bands {
      if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
        set free 0
        break
      }
    }
    foreach other $taken {
      if {abs($track - $other) < $reach} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $track
      set next [expr {$track + $step * $pitch - $pitch / 4}]
    }
  }
  if {[llength $slots] < $count} {
    error "the $edge edge has [llength $slots] free tracks on $layer_name for $count pins"
  }
  set nearest 0
  for {set index 0} {$index < [llength $slots]} {incr index} {
    if {abs([lindex $slots $index] - $centre) < abs([lindex $slots $nearest] - $centre)} {
      set nearest $index
    }
  }
  set first [expr {max(0, min([llength $slots] - $count, $nearest - $count / 2))}]
  lrange $slots $first [expr {$first + $count - 1}]
}

proc place_edge_pins {names edge layer_name slots} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set depth [expr {4 * $width}]
  foreach name $names slot $slots {
    switch $edge {
      north { set location [list $slot [expr {[microns [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $slot [expr {[microns [$die yMin]] + $depth / 2}]]; set size [list $width $depth] }
      west { set location [list [expr {[microns [$die xMin]] + $depth / 2}] $slot]; set size [list $depth $width] }
      east { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $slot]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

# Cells on the nets of a port, followed through up to depth buffers and
# inverters.
proc port_cells {port_name depth} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  cells_on_net $net $depth
}

proc cells_on_net {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend found $inst
    if {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          lappend found {*}[cells_on_net [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

# Lowest or highest edge (yMin, yMax, xMin or xMax) of the pins of the ports
# that match pattern, in database units.
proc pin_span {pattern side} {
  set values {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend values [$box $side]
        }
      }
    }
  }
  if {$side in {yMin xMin}} {
    return [tcl::mathfunc::min {*}$values]
  }
  tcl::mathfunc::max {*}$values
}

# Moves the placed cells behind the matching ports that lie below floor
# straight up to it, and returns them.
proc lift_port_cells {pattern floor depth} {
  set lifted {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$port getName]]} continue
    foreach inst [port_cells [$port getName] $depth] {
      if {[lindex [$inst getLocation] 1] < $floor && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [lindex [$inst getLocation] 0] $floor
        lappend lifted $inst
      }
    }
  }
  puts "[llength $lifted] cells behind $pattern lifted"
  lsort -unique $lifted
}

# Places a port on whichever of the edges lies nearest the point x, y
# (microns), on the free track nearest that point, and returns the edge. The
# bands are those of the north and south edges.
proc place_port_near {name x y edges bands_ns} {
  set die [[ord::get_db_block] getDieArea]
  set distances {}
  foreach edge $edges {
    switch $edge {
      south { lappend distances [list south [expr {$y - [microns [$die yMin]]}] $x] }
      north { lappend distances [list north [expr {[microns [$die yMax]] - $y}] $x] }
      west { lappend distances [list west [expr {$x - [microns [$die xMin]]}] $y] }
      east { lappend distances [list east [expr {[microns [$die xMax]] - $x}] $y] }
    }
  }
  lassign [lindex [lsort -real -index 1 $distances] 0] edge distance along
  set layer [expr {$edge in {north south} ? $::pin_layer_ns : $::pin_layer_ew}]
  set bands [expr {$edge in {north south} ? $bands_ns : {}}]
  place_edge_pins [list $name] $edge $layer [edge_slots $edge $layer 1 $::pin_step $along $bands]
  return $edge
}
