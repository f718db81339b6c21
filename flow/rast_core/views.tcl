source flow/lib/libraries.tcl
source flow/lib/sdc.tcl
source flow/lib/checks.tcl

set results $::env(LAYOUT_RESULTS)
set corner $::env(LAYOUT_CORNER)
set view $::env(VIEW_NAME)

# LIBRARIES
# Only this corner is loaded, the tiles by their view of the same corner,
# since a session with several corners hands the slow clock-to-output to
# every view.
set tile_views_folder [file dirname $::env(TILE_LEF)]
foreach file [concat [kit_libraries $corner] $memory_libraries $tile_views_folder/rast_tile_$view.lib] {
  read_liberty $file
}
read_db $results/$::env(VIEW_STAGE).odb

# TIMING
# The constraints come without set_driving_cell, which the model would count
# into every arc of the inputs.
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# scan_en is set free again, so that the view keeps the shift arcs.
unset_case_analysis [get_ports scan_en]

read_spef $results/$::env(VIEW_STAGE).spef

# MODEL
write_timing_model -library_name rast_core_$view -cell_name rast_core $results/rast_core_$view.lib
report_checks -path_delay max -digits 1 -format full_clock_expanded > $results/rast_core_$view.rpt

# CLOCK ARRIVALS
# Late arrivals from each clock pin at the top's own registers, and at the
# tiles' clock pins, behind which each tile adds its own view's arrival.
set channel [open $results/rast_core_$view.arrival w]
foreach clock {clk_core clk_fab} {
  set late [lmap times [dict values [register_clock_arrivals $clock]] { lindex $times 1 }]
  puts $channel [format "%s registers %d min %.2f mean %.2f max %.2f" $clock [llength $late] \
    [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
}
set tile_pins [lmap cell [get_cells -filter "ref_name == rast_tile" *] { get_pins [get_full_name $cell]/clk_core }]
set late [lmap pin $tile_pins { get_property $pin arrival_max_rise }]
puts $channel [format "clk_core tile_pins %d min %.2f mean %.2f max %.2f" [llength $late] \
  [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late]]
close $channel
