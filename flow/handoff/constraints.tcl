source flow/lib/libraries.tcl
source flow/lib/sdc.tcl

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_LAYOUT)
set output $::env(HANDOFF_OUTPUT)

# LIBRARIES
# The budgets' reference registers are chosen at SS, the sign-off corner for
# setup. The top reads the tiles by their slow view.
set libraries [kit_libraries SS]
if {$level eq "rast_core"} {
  lappend libraries {*}$memory_libraries $::env(HANDOFF_TILE_LAYOUT)/rast_tile_slow.lib
}
foreach file $libraries {
  read_liberty $file
}
read_db $folder/6_final.odb
read_spef $folder/6_final.spef

# CONSTRAINTS
# Read with the tree built, so that each port budget resolves to the register
# nearest the mean clock arrival. The written file then stands alone, with
# that register named as the budget's reference pin.
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $output
