source flow/rast_core/setup.tcl
source flow/rast_core/routing.tcl
source flow/lib/scan.tcl
source flow/lib/eco_cones.tcl

read_db $::env(ECO_START)

# CONES
# Fill goes first, so that the new cells find free sites. Every other cell
# stays where it is.
source $::env(ECO_CONES)
set prefix $::env(ECO_PREFIX)
remove_fillers
global_route -start_incremental
lassign [import_cones $prefix] added left
set removed [sweep_dead_logic $left]
puts "eco: $cone_registers_changed registers take new cones, [llength $added] cells added, [llength $removed] removed"

# PLACEMENT
seed_placement $added
set insertions [hook_new_registers]
legalize_new_cells $added $placement_density
global_connect
write_chain_order $::env(ECO_START_CHAINS) $results/scan_chains.txt $insertions
file copy -force [file dirname $::env(ECO_START_CHAINS)]/tile_chains.txt $results/tile_chains.txt
puts "eco: [expr {[llength $insertions] / 2}] registers stitched into their neighbours' chains"

# ROUTE
# Only the nets whose pins changed lose their wires.
set reopened [reopen_nets [concat [signal_nets_of $added] $left]]
global_route -end_incremental
set pin_blockages [block_memory_pin_columns]
detailed_route -output_drc $results/7_1_cones_drc.rpt
foreach blockage $pin_blockages {
  odb::dbObstruction_destroy $blockage
}
check_antennas
puts "eco: $reopened nets routed again"

# RECORD
set channel [open $results/7_1_cones.removed w]
puts $channel [join [lsort $removed] \n]
close $channel
set channel [open $results/7_1_cones.added w]
puts $channel [join [lsort [lmap inst $added { string map {\\ {}} [$inst getName] }]] \n]
close $channel

write_db $results/7_1_cones.odb
