source flow/rast_core/setup.tcl
source flow/lib/grid.tcl

read_db $results/1_2_pins.odb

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

# M6 offset from the supply pins of an upper tile. The M6 straps only run
# outside the tiles, and those in the channels within each row are taken out
# below, so the lower row's mirrored pins need no offset of their own. The M7
# straps cross the tiles' M6 supply pins in either orientation.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rast_tile" && [$inst getOrient] eq "R0"} {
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
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rast_tile -halo $halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x128} -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# CHANNELS WITHIN THE ROWS
puts "[clear_tile_channels] grid shapes taken out of the channels between the tiles"

# BUMPS AND FEED POINTS
# Register file row B stands at the south edge, where the nearest VSS pads of
# the bump grid were 48 um away, and VSS dropped 1.99% at its clock drivers
# (derivative sign-off 1). The pads centred on the die's edge feed the part of
# their strap that lies inside, as the pads over the core's edge do.
place_bumps $results/2_bumps.rpt 1
write_feed_points $results/2_bumps.rpt $results/2_power_sources.toml flow/rast_core-2x4/pdn.tcl

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
