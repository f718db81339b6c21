source flow/rast_tile/setup.tcl
source flow/lib/sdc.tcl

read_db $results/$::env(VIEW_STAGE).odb

# TIMING
# The constraints come without set_driving_cell, which the model would count
# into every arc of the inputs.
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# scan_en is set free again, so that the view keeps its arcs and the top's
# shift mode times it into the tiles. The top's functional mode holds it low
# at its own port.
unset_case_analysis [get_ports scan_en]

# The view is timed on the stage's own parasitics, the file that the top's
# flat timing reads for each tile, so that view and arcs agree at every corner.
read_spef $results/$::env(VIEW_STAGE).spef

# MODEL
set view $::env(VIEW_NAME)
write_timing_model -library_name rast_tile_$view -cell_name rast_tile $results/rast_tile_$view.lib
report_checks -path_delay max -digits 1 -format full_clock_expanded > $results/rast_tile_$view.rpt

# The top hangs the memories' clock pins on its tree by the mean late
# arrival at the tile's registers, counted from the clock pin.
set channel [open $results/rast_tile_$view.arrival w]
puts $channel [format "clk_core %.2f" [mean [lmap times [dict values [register_clock_arrivals clk_core]] { lindex $times 1 }]]]
close $channel
