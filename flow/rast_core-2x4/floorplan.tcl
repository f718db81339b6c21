source flow/rast_core/setup.tcl
source flow/lib/pins.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $design

proc snap {value {direction round}} {
  format %.3f [expr {[tcl::mathfunc::$direction [expr {$value / $::block_grid}]] * $::block_grid}]
}

# The lowest value at or above value that is offset modulo pitch.
proc on_track {value pitch offset} {
  format %.3f [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

set db [ord::get_db]
set block [ord::get_db_block]
set tile_master [$db findMaster rast_tile]
set regfile_master [$db findMaster fakeregfile_128x64]
set bank_master [$db findMaster fakeram_256x128]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# BLOCK INSTANCES
set tiles {}
set regfiles {}
set banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    rast_tile {
      regexp {u_tile(\d)} $name -> tile
      dict set tiles $tile $name
    }
    fakeregfile_128x64 {
      regexp {u_tile_mem(\d).*u_port(\d)} $name -> tile port
      dict set regfiles $tile $port $name
    }
    fakeram_256x128 {
      regexp {u_bank(\d)} $name -> bank
      dict set banks $bank $name
    }
  }
}
if {[dict size $tiles] != 8 || [dict size $regfiles] != 8 || [dict size $banks] != 2} {
  error "expected 8 tiles with 4 register files each and 2 bank SRAMs"
}

# COLUMNS
# West to east: the feeder, the stacked bank SRAMs, four tile columns at the
# row core's pitch, and the turn channel. The R180 tiles sit off the grid by
# their track offset, which keeps the lower row's pitch.
lassign $tile_r180_offset r180_x r180_y
set bank_x [snap [expr {$core_margin + $feeder_width}]]
set tile0_x [snap [expr {$bank_x + $bank_width + $feeder_gap}]]
set tile_pitch [snap [expr {$tile_width + $tile_channel}] ceil]
if {$tile_pitch - $tile_width > 10.0} {
  error [format "channels between tiles of %.3f um, over 10 um" [expr {$tile_pitch - $tile_width}]]
}
set rows_east [expr {$tile0_x + $r180_x + 3 * $tile_pitch + $tile_width}]
set die_width [snap [expr {$rows_east + $turn_channel + $core_margin}] ceil]

# ROWS
# South to north: register file row B, the lower tiles in R180, the collector
# region, the upper tiles in R0 and register file row A.
set row_b_y [on_track $core_margin 0.048 $memory_mirror_offset]
set lower_y [on_track [expr {$row_b_y + $regfile_height + $macro_gap}] 0.064 $r180_y]
set upper_y [snap [expr {$lower_y + $tile_height + $collector_height}]]
set row_a_y [snap [expr {$upper_y + $tile_height + $macro_gap}] ceil]
set die_height [snap [expr {$row_a_y + $regfile_height + $core_margin}] ceil]
lassign $slot slot_width slot_height
if {$die_width > $slot_width || $die_height > $slot_height} {
  error [format "die of %.3f x %.3f um, over the slot of %.1f x %.1f um" $die_width $die_height $slot_width $slot_height]
}

set site_master [[lindex [$db getLibs] 0] findSite $site]
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# TILES
# Tiles 0 to 3 run west to east in the upper row. Tiles 4 to 7 run east to
# west below them, so that tile 4 sits under tile 3 at the turn and tile 7
# under tile 0.
set report [open $results/1_1_floorplan.rpt w]
dict for {tile name} $tiles {
  if {$tile < 4} {
    set x [expr {$tile0_x + $tile * $tile_pitch}]
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
  } else {
    set x [expr {$tile0_x + $r180_x + (7 - $tile) * $tile_pitch}]
    place_macro -macro_name $name -location [list $x $lower_y] -orientation R180 -exact
  }
}

# REGISTER FILES
# Each pair faces the channel over its tile's memory pins, whose range is
# taken from the placed tile. In row A the even port stands on the west in MY
# and the odd port on the east in R0, as in the row core. Row B turns each
# pair with its tile: the odd port on the west in R180, the even port on the
# east in MX.
proc placed_pin_range {inst pattern} {
  set low inf
  set high -inf
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  list [microns $low] [microns $high]
}

dict for {tile name} $tiles {
  set inst [$block findInst $name]
  set upper [expr {$tile < 4}]
  foreach pair {0 1} {
    set low inf
    set high -inf
    foreach port [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      foreach pattern [list "mem_ren\\\[$port\\\]" "mem_wen\\\[$port\\\]"] {
        lassign [placed_pin_range $inst $pattern] pin_low pin_high
        set low [expr {min($low, $pin_low)}]
        set high [expr {max($high, $pin_high)}]
      }
      foreach {bus width} {raddr 7 waddr 7 wmask 4 wdata 64 rdata 64} {
        foreach bit [list [expr {$width * $port}] [expr {$width * $port + $width - 1}]] {
          lassign [placed_pin_range $inst "mem_${bus}\\\[$bit\\\]"] pin_low pin_high
          set low [expr {min($low, $pin_low)}]
          set high [expr {max($high, $pin_high)}]
        }
      }
    }
    set west_x [snap [expr {$low - $pair_margin - $regfile_width}] floor]
    set east_x [snap [expr {$high + $pair_margin}] ceil]
    set even [dict get $regfiles $tile [expr {2 * $pair}]]
    set odd [dict get $regfiles $tile [expr {2 * $pair + 1}]]
    if {$upper} {
      place_macro -macro_name $even -location [list $west_x $row_a_y] -orientation MY -exact
      place_macro -macro_name $odd -location [list $east_x $row_a_y] -orientation R0 -exact
    } else {
      place_macro -macro_name $odd -location [list $west_x $row_b_y] -orientation R180 -exact
      place_macro -macro_name $even -location [list $east_x $row_b_y] -orientation MX -exact
    }
    puts $report [format "tile %d pair %d channel_um %.3f" $tile $pair [expr {$east_x - $west_x - $regfile_width}]]
  }
}
puts $report [format "tile_channel_um %.3f" [expr {$tile_pitch - $tile_width}]]
puts $report [format "collector_um %.3f %.3f" [expr {$lower_y + $tile_height}] $upper_y]

# BANK SRAMS
# The two bank SRAMs stand one above the other between the feeder and the
# first tile column, about the collector region's middle. Both face the
# feeder on the west, and the upper one is mirrored in y, so that their clock
# pins meet across the gap between them.
set middle [expr {($lower_y + $tile_height + $upper_y) / 2}]
set bank0_y [snap [expr {$middle - $bank_gap / 2 - $bank_height}]]
set bank1_y [on_track [expr {$bank0_y + $bank_height + $bank_gap}] 0.048 $memory_mirror_offset]
place_macro -macro_name [dict get $banks 0] -location [list $bank_x $bank0_y] -orientation R0 -exact
place_macro -macro_name [dict get $banks 1] -location [list $bank_x $bank1_y] -orientation MX -exact

# TAPS
# Row pieces narrower than row_min_width, such as those between the tiles,
# are dropped, since no tap could serve them.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

puts $report [format "die_um %.3f %.3f" $die_width $die_height]
close $report

# CHECKS
check_macros

write_db $results/1_1_floorplan.odb
write_def $results/1_1_floorplan.def
