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

# ROWS OF THE CORE
# West to east: the fabric logic, the two bank SRAMs facing a common channel,
# and the eight tiles. The collector strip runs under the tiles and the
# register file pairs sit over them.
set bank0_x [snap [expr {$core_margin + $feeder_width}]]
set bank1_x [snap [expr {$bank0_x + $bank_width + $bank_channel}]]
set tile0_x [snap [expr {$bank1_x + $bank_width + $feeder_gap}]]
set tile_pitch [snap [expr {$tile_width + $tile_channel}] ceil]
if {$tile_pitch - $tile_width > 10.0} {
  error [format "channels between tiles of %.3f um, over 10 um" [expr {$tile_pitch - $tile_width}]]
}
set tile_y [snap [expr {$core_margin + $collector_height}]]
set macro_y [snap [expr {$tile_y + $tile_height + $macro_gap}] ceil]
set die_width [snap [expr {$tile0_x + 7 * $tile_pitch + $tile_width + $core_margin}] ceil]
set die_height [snap [expr {$macro_y + $regfile_height + $core_margin}] ceil]
set site_master [[lindex [$db getLibs] 0] findSite $site]
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# TILES AND THEIR REGISTER FILES
# Each pair of register files faces the channel over its tile's memory pins:
# the even port mirrored on the west side, the odd port on the east side. The
# channel spans the pins of both ports and a margin for the mask fan-out.
proc pin_range {master pattern} {
  set low inf
  set high -inf
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} continue
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  list [microns $low] [microns $high]
}

set report [open $results/1_floorplan.rpt w]
dict for {tile name} $tiles {
  set tile_x [expr {$tile0_x + $tile * $tile_pitch}]
  place_macro -macro_name $name -location [list $tile_x $tile_y] -orientation R0 -exact
  foreach pair {0 1} {
    set low inf
    set high -inf
    foreach port [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      foreach pattern [list "mem_ren\\\[$port\\\]" "mem_wen\\\[$port\\\]"] {
        lassign [pin_range $tile_master $pattern] pin_low pin_high
        set low [expr {min($low, $pin_low)}]
        set high [expr {max($high, $pin_high)}]
      }
      foreach {bus width} {raddr 7 waddr 7 wmask 4 wdata 64 rdata 64} {
        foreach bit [list [expr {$width * $port}] [expr {$width * $port + $width - 1}]] {
          lassign [pin_range $tile_master "mem_${bus}\\\[$bit\\\]"] pin_low pin_high
          set low [expr {min($low, $pin_low)}]
          set high [expr {max($high, $pin_high)}]
        }
      }
    }
    set west_x [snap [expr {$tile_x + $low - $pair_margin - $regfile_width}] floor]
    set east_x [snap [expr {$tile_x + $high + $pair_margin}] ceil]
    place_macro -macro_name [dict get $regfiles $tile [expr {2 * $pair}]] -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [dict get $regfiles $tile [expr {2 * $pair + 1}]] -location [list $east_x $macro_y] -orientation R0 -exact
    puts $report [format "tile %d pair %d channel_um %.3f" $tile $pair [expr {$east_x - $west_x - $regfile_width}]]
  }
}
puts $report [format "tile_channel_um %.3f" [expr {$tile_pitch - $tile_width}]]

# BANK SRAMS
place_macro -macro_name [dict get $banks 0] -location [list $bank0_x $tile_y] -orientation MY -exact
place_macro -macro_name [dict get $banks 1] -location [list $bank1_x $tile_y] -orientation R0 -exact

# TAPS
# Row pieces narrower than row_min_width, such as those between the tiles,
# are dropped, since no tap could serve them.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# PINS
set core [$block getCoreArea]
set bands_ns [strap_bands $strap_m5 [microns [$core xMin]] [microns [$core dx]] 0.048]
set clock_slot [edge_slots south $pin_layer_ns 1 $pin_step [expr {$die_width / 2}] $bands_ns]
place_edge_pins clk_core south $pin_layer_ns $clock_slot
set names [concat [port_names ser_tdata*] ser_tlast ser_tvalid ser_tready rst_core_n scan_en]
set slots [edge_slots south $pin_layer_ns [llength $names] $pin_step [expr {$die_width / 2}] $bands_ns]
place_edge_pins $names south $pin_layer_ns $slots
set names [concat clk_fab rst_fab_n [port_names fab_*]]
set slots [edge_slots west $pin_layer_ew [llength $names] $pin_step [expr {$tile_y + $bank_height / 2}] {}]
place_edge_pins $names west $pin_layer_ew $slots

puts $report [format "die_um %.3f %.3f" $die_width $die_height]
close $report

# CHECKS
check_macros

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
