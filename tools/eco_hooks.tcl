# laypnr's repair commands for the functional ECO stages, which
# flow/lib/eco_cones.tcl calls when this file is read first.

# Setup repair on a routed ECO moves no cell and leaves the clock tree alone,
# since the released placement and tree are frozen.
proc eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_last_gasp
}

# laypnr also pads every endpoint that meets the hold margin narrowly, which
# on the released tile added 375 buffers to paths that the ECO did not touch.
# Only the endpoints that miss the margin are repaired.
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
