source flow/rast_tile/setup.tcl
source flow/lib/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $design

# CORE SIZE
# Each flop is counted at the size of its scan twin, which replaces it before placement.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# The die is held at the size that the top's floorplan and the tile's pins
# were made for, and a netlist that no longer fits it at max_utilization
# stops the run.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$cell_area / ($core_width * $core_height) > $max_utilization} {
  error [format "%.0f um2 of cells fill %.1f%% of the fixed core" $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

# TAPS
# The kit's tap script takes its settings from the environment.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform/openRoad/tapcell.tcl

# RECORD
set report [open $results/1_1_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100 * $cell_area / ($core_width * $core_height)}]]
close $report

write_db $results/1_1_floorplan.odb
write_def $results/1_1_floorplan.def
