source flow/lib/pins.tcl

read_db $::env(CHECK_LAYOUT)

set passed 0
set failed 0
proc verdict {name faults} {
  if {[llength $faults]} {
    puts "FAIL $name: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

# Bounding box of instances in microns
proc extent {insts} {
  set bounds {inf inf -inf -inf}
  foreach inst $insts {
    set box [$inst getBBox]
    lassign $bounds x_low y_low x_high y_high
    set bounds [list [expr {min($x_low, [microns [$box xMin]])}] [expr {min($y_low, [microns [$box yMin]])}] \
      [expr {max($x_high, [microns [$box xMax]])}] [expr {max($y_high, [microns [$box yMax]])}]]
  }
  return $bounds
}

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set tolerance 1e-6
set block_grid [expr {round(0.576 * $units)}]

# BLOCK INSTANCES
set tiles {}
set regfiles {}
set banks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch [[$inst getMaster] getName] {
    rast_tile {
      if {[regexp {^u_tile(\d)$} $name -> tile]} { dict set tiles $tile $inst }
    }
    fakeregfile_128x64 {
      if {[regexp {^u_tile_mem(\d)\..*u_port(\d)\.} $name -> tile port]} { dict set regfiles $tile $port $inst }
    }
    fakeram_256x128 {
      if {[regexp {^u_bank(\d)\.} $name -> bank]} { dict set banks $bank $inst }
    }
  }
}
set complete [expr {[dict size $tiles] == 8 && [dict size $banks] == 2}]
foreach tile [dict keys $tiles] {
  if {![dict exists $regfiles $tile] || [dict size [dict get $regfiles $tile]] != 4} { set complete 0 }
}

# OUTLINE
set faults {}
set width [microns [$die dx]]
set height [microns [$die dy]]
puts [format "die %.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]
if {$width > 600.0 + $tolerance || $height > 240.0 + $tolerance} {
  lappend faults [format "die %.3f x %.3f um, beyond the slot of 600 x 240 um" $width $height]
}
verdict outline $faults

# ORIENTATIONS
set faults {}
if {!$complete} {
  lappend faults "found [dict size $tiles] tiles, register files of [dict size $regfiles] tiles and [dict size $banks] bank SRAMs, not 8, 8 with 4 each and 2"
  set upper_row {}
  set lower_row {}
} else {
  set upper_row [lmap tile {0 1 2 3} { dict get $tiles $tile }]
  set lower_row [lmap tile {7 6 5 4} { dict get $tiles $tile }]
  dict for {tile inst} $tiles {
    set expected [expr {$tile < 4 ? "R0" : "R180"}]
    if {![$inst isPlaced]} { lappend faults "u_tile$tile not placed" }
    if {[$inst getOrient] ne $expected} { lappend faults "u_tile$tile in [$inst getOrient], not $expected" }
  }
  foreach row [list $upper_row $lower_row] {
    set west_x [lindex [extent [lindex $row 0]] 0]
    foreach inst [lrange $row 1 end] {
      set x [lindex [extent [list $inst]] 0]
      if {$x <= $west_x} { lappend faults [format "%s at x %.3f um, not east of its west neighbour" [$inst getName] $x] }
      set west_x $x
    }
  }

  # Column partners
  foreach upper $upper_row lower $lower_row {
    lassign [extent [list $upper]] upper_x upper_y
    lassign [extent [list $lower]] lower_x - - lower_top
    if {abs($lower_x - $upper_x) >= [microns $block_grid] || $lower_top > $upper_y} {
      lappend faults [format "%s at %.3f, %.3f um is not under %s at %.3f, %.3f um" [$lower getName] $lower_x $lower_top [$upper getName] $upper_x $upper_y]
    }
  }

  # Row A reads west to east as ports 0 to 3 (MY, R0, MY, R0), and row B as
  # ports 3 to 0 (R180, MX, R180, MX), each pair over its own tile.
  set row_a {}
  set row_b {}
  dict for {tile ports} $regfiles {
    set tile_extent [extent [list [dict get $tiles $tile]]]
    set order {}
    dict for {port inst} $ports {
      if {$tile < 4} {
        set expected [expr {$port % 2 ? "R0" : "MY"}]
        lappend row_a $inst
      } else {
        set expected [expr {$port % 2 ? "R180" : "MX"}]
        lappend row_b $inst
      }
      if {![$inst isPlaced]} { lappend faults "[$inst getName] not placed" }
      if {[$inst getOrient] ne $expected} { lappend faults "[$inst getName] in [$inst getOrient], not $expected" }
      lassign [extent [list $inst]] x_low - x_high
      if {$x_low < [lindex $tile_extent 0] || $x_high > [lindex $tile_extent 2]} {
        lappend faults [format "%s from x %.3f to %.3f um, beyond u_tile%d" [$inst getName] $x_low $x_high $tile]
      }
      lappend order [list $x_low $port]
    }
    set order [lmap entry [lsort -real -index 0 $order] { lindex $entry 1 }]
    set expected [expr {$tile < 4 ? {0 1 2 3} : {3 2 1 0}}]
    if {$order ne $expected} { lappend faults "ports of u_tile$tile run $order from west to east, not $expected" }
  }

  # Macro rows, south to north
  set rows {}
  foreach label {row_B lower_tiles upper_tiles row_A} insts [list $row_b $lower_row $upper_row $row_a] {
    lassign [extent $insts] - low - high
    foreach inst $insts {
      lassign [extent [list $inst]] - y
      if {abs($y - $low) > $tolerance} { lappend faults [format "%s at y %.3f um, off %s at %.3f um" [$inst getName] $y $label $low] }
    }
    lappend rows $label $low $high
  }
  puts [join [lmap {label low high} $rows { format "%s %.3f to %.3f um" $label $low $high }] {, }]
  set below -inf
  foreach {label low high} $rows {
    if {$low < $below - $tolerance} { lappend faults [format "%s starts at %.3f um, below the row under it" $label $low] }
    set below $high
  }
  set collector [list [lindex $rows 5] [lindex $rows 7]]
  puts [format "collector region %.3f to %.3f um" {*}$collector]
  if {[lindex $collector 1] - [lindex $collector 0] <= $tolerance} {
    lappend faults "the tile rows leave no collector region"
  }

  # Bank SRAMs
  set west_tiles [lindex [extent [dict values $tiles]] 0]
  set bank0 [extent [list [dict get $banks 0]]]
  set bank1 [extent [list [dict get $banks 1]]]
  foreach bank {0 1} bounds [list $bank0 $bank1] {
    if {[lindex $bounds 2] > $west_tiles} { lappend faults [format "u_bank%d reaches x %.3f um, east of the tiles" $bank [lindex $bounds 2]] }
  }
  if {[lindex $bank0 2] <= [lindex $bank1 0] || [lindex $bank1 2] <= [lindex $bank0 0] \
    || !([lindex $bank0 3] <= [lindex $bank1 1] || [lindex $bank1 3] <= [lindex $bank0 1])} {
    lappend faults "the bank SRAMs do not stand one above the other"
  }
}
verdict orientations $faults

# PIN SIDES
proc expected_edges {name} {
  switch -glob -- $name {
    ser_* { return east }
    fab_* - clk_fab - rst_fab_n { return west }
    clk_core - rst_core_n - scan_en - scan_in* - scan_out* { return {west east} }
  }
  return {}
}

set faults {}
set unplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  if {![llength [$port getBPins]]} {
    if {[regexp {^scan_(in|out)\[} $name]} {
      incr unplaced
    } else {
      lappend faults "$name has no pin"
    }
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set edges {}
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      set allowed [expected_edges $name]
      if {[llength $edges] != 1 || [lindex $edges 0] ni $allowed} {
        lappend faults "$name on [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge, not [join $allowed { or }]"
      }
      if {[string match ser_* $name]} {
        set low [microns [$box yMin]]
        set high [microns [$box yMax]]
        if {![info exists collector] || $low < [lindex $collector 0] || $high > [lindex $collector 1]} {
          lappend faults [format "%s at y %.3f um, outside the collector region" $name $low]
        }
      }
    }
  }
}
if {$unplaced} { puts "$unplaced chain ports not placed yet" }
verdict pin_sides $faults

# CHANNELS WITHIN ROWS
# Both rows keep a pitch on the 0.576 um block grid, so that the chain pins of
# neighbouring tiles still meet where the R180 tiles sit off that grid.
set faults {}
if {!$complete} {
  lappend faults "tile rows incomplete"
}
foreach label {upper lower} row [list $upper_row $lower_row] {
  set gaps {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set pitch [expr {[[$east getBBox] xMin] - [[$west getBBox] xMin]}]
    lappend gaps [format %.3f $gap]
    if {$gap < 0 || $gap > 10.0 + $tolerance} {
      lappend faults [format "%s to %s: %.3f um" [$west getName] [$east getName] $gap]
    }
    if {$pitch % $block_grid} {
      lappend faults [format "%s to %s: pitch %.3f um, off the %.3f um grid" [$west getName] [$east getName] [microns $pitch] [microns $block_grid]]
    }
  }
  if {[llength $row]} {
    puts "$label row channels [join $gaps { }] um"
  }
}
verdict tile_channels $faults

# BLOCK PIN TRACKS
# A pin's centre must lie on a track of its layer in the top's grid, in y on a
# horizontal layer and in x on a vertical one. Mirrored blocks whose origin is
# on the block grid fail here, since neither the tile's size nor the register
# file's height is a whole number of track pitches.
proc placed_point {transform x y} {
  lassign $transform orient offset_x offset_y
  switch $orient {
    R0 { set point [list $x $y] }
    R90 { set point [list [expr {-$y}] $x] }
    R180 { set point [list [expr {-$x}] [expr {-$y}]] }
    R270 { set point [list $y [expr {-$x}]] }
    MY { set point [list [expr {-$x}] $y] }
    MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    MX { set point [list $x [expr {-$y}]] }
    MXR90 { set point [list $y $x] }
  }
  list [expr {$offset_x + [lindex $point 0]}] [expr {$offset_y + [lindex $point 1]}]
}

proc track_distance {tracks value} {
  set index [lsearch -sorted -real -bisect $tracks $value]
  set distances {}
  if {$index >= 0} { lappend distances [expr {$value - [lindex $tracks $index]}] }
  if {$index + 1 < [llength $tracks]} { lappend distances [expr {[lindex $tracks [expr {$index + 1}]] - $value}] }
  tcl::mathfunc::min {*}$distances
}

set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    dict set tracks [$layer getName] [list 1 [lsort -integer -unique [$grid getGridY]]]
  } else {
    dict set tracks [$layer getName] [list 0 [lsort -integer -unique [$grid getGridX]]]
  }
}

# The first miss on each layer is listed ahead of the rest.
set faults {}
set leading {}
set checked {}
set missed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![$inst isPlaced]} continue
  switch [$master getName] {
    rast_tile { set kind tile }
    fakeregfile_128x64 { set kind {register file} }
    fakeram_256x128 { set kind {bank SRAM} }
    default { set kind [$master getName] }
  }
  if {![dict exists $missed $kind]} { dict set missed $kind {} }
  set placement [$inst getTransform]
  set transform [list [$placement getOrient] {*}[$placement getOffset]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict incr checked $kind
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set pin "[$inst getName]/[$mterm getName]"
        if {![dict exists $tracks [$layer getName]]} {
          lappend faults "$pin on [$layer getName], which has no tracks"
          dict update missed $kind layers { dict incr layers [$layer getName] }
          continue
        }
        lassign [dict get $tracks [$layer getName]] horizontal coordinates
        lassign [placed_point $transform [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] x y
        set centre [expr {$horizontal ? $y : $x}]
        set distance [track_distance $coordinates $centre]
        if {$distance > 0} {
          set miss [format "%s on %s at %s %.3f um, %.0f nm off" $pin [$layer getName] [expr {$horizontal ? "y" : "x"}] \
            [microns $centre] [expr {1000.0 * $distance / $units}]]
          if {[dict exists $leading [$layer getName]]} {
            lappend faults $miss
          } else {
            dict set leading [$layer getName] $miss
          }
          dict update missed $kind layers { dict incr layers [$layer getName] }
        }
      }
    }
  }
}
set faults [concat [dict values $leading] $faults]
if {![dict size $checked]} { lappend faults "no placed blocks" }
foreach {kind count} $checked {
  set layers [dict get $missed $kind]
  set off [tcl::mathop::+ 0 {*}[dict values $layers]]
  set split [lmap layer [lsort [dict keys $layers]] { format "%d on %s" [dict get $layers $layer] $layer }]
  puts "$kind: $count pins checked, $off off track[expr {$off ? " ([join $split {, }])" : ""}]"
}
verdict block_pin_tracks $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
