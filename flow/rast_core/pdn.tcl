source flow/rast_core/setup.tcl

read_db $results/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M8 and M9 carry no resistance in the kit's settings, which the drop
# analysis refuses, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set top_spacing [expr {$strap_top_pitch / 2 - $strap_top_width}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M6 offset from the tile's supply pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rast_tile"} {
    set tile $inst
    break
  }
}
set tile_power_y inf
foreach pin [[[$tile getMaster] findMTerm VDD] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set tile_power_y [expr {min($tile_power_y, ([$box yMin] + [$box yMax]) / 2000.0)}]
    }
  }
}
set tile_y [expr {[lindex [$tile getLocation] 1] / 1000.0}]
dict set strap_m6 offset [format %.3f [expr {fmod($tile_y + $tile_power_y - $core_y, [dict get $strap_m6 pitch])}]]

foreach layer {M5 M6 M7} strap [list $strap_m5 $strap_m6 $strap_m7] {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_stripe -grid core -layer M8 -width $strap_top_width -spacing $top_spacing -pitch $strap_top_pitch \
  -offset [expr {fmod($bump_pitch / 2 - $core_y, $strap_top_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -spacing $top_spacing -pitch $strap_top_pitch \
  -offset [expr {fmod($bump_pitch / 2 - $core_x, $strap_top_pitch)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The cut pitches keep the via arrays to the deck's spacing, which the
# default arrays break on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The tiles offer their supply on M6 straps, which the M7 straps cross. The
# memories offer theirs on M4, which the M5 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rast_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128} -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# CHANNELS BETWEEN TILES
# The channels between the tiles hold no rows, so the M6 stubs and the vias
# that the grid leaves there feed nothing. Next to a tile's edge a stub still
# narrows the chain's M6 tracks below the spacing rule, so they are taken
# out.
set block [ord::get_db_block]
set tile_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_tile"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set removed 0
foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
  set x_low [lindex $left 2]
  set x_high [lindex $right 0]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if {"M6" in $layers && [$sbox xMin] >= $x_low && [$sbox xMax] <= $x_high &&
            [$sbox yMin] >= [lindex $left 1] && [$sbox yMax] <= [lindex $left 3]} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
}
puts "$removed grid shapes taken out of the channels between the tiles"

# BUMPS
# VDD bumps sit on the grid points of the bump pitch that are offset by half
# a pitch, VSS bumps on the others, each a square pad on its net's M9 strap.
# The pin is the strap's length under the pad, where there is metal. The bump
# grid is the chip's, so a pad that overhangs the core's edge still feeds the
# part of its strap that lies inside.
set die [$block getDieArea]
set m9 [[[ord::get_db] getTech] findLayer M9]
set half_pad [expr {round($bump_size * 500)}]
set half_strap [expr {round($strap_top_width * 500)}]
set report [open $results/2_bumps.rpt w]
foreach net {VDD VSS} shift {0.5 1.0} {
  set port [$block findBTerm $net]
  for {set x [expr {$shift * $bump_pitch}]} {$x * 1000 + $half_strap < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$shift * $bump_pitch}]} {$y * 1000 + $half_pad < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $m9 [expr {round($x * 1000) - $half_strap}] [expr {round($y * 1000) - $half_pad}] \
        [expr {round($x * 1000) + $half_strap}] [expr {round($y * 1000) + $half_pad}]
      $pin setPlacementStatus FIRM
      puts $report [format "%s %.3f %.3f" $net $x $y]
    }
  }
}
close $report

# FEED POINTS
# The drop analysis takes each net's current in at points on the M9 strap
# under each pad, one a strap's width apart, as the sign-off configuration's
# power.sources.
set channel [open $results/2_power_sources.toml w]
puts $channel "# Generated by flow/rast_core/pdn.tcl from the bump plan. The power grid stage fails while the committed copy differs."
puts $channel "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set channel_in [open $results/2_bumps.rpt]
  while {[gets $channel_in line] >= 0} {
    lassign $line bump_net x y
    if {$bump_net ne $net} continue
    set count [expr {round($bump_size / $strap_top_width)}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y - $bump_size / 2 + ($index + 0.5) * $strap_top_width}]]
    }
  }
  close $channel_in
  puts $channel "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $channel

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
