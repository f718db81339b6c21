# laypnr's repair options for the layout stages, which flow/lib/repair.tcl
# uses when this file is read first.

# laypnr also pads every endpoint that meets the hold margin narrowly, which
# on release 1.0's tile added 375 buffers to paths that already met it.
# Only the endpoints that miss the margin are repaired.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Behind the clock tree laypnr places a die that it finds crowded again from
# where its cells stand. On the tile this moved port buffers up to 52 um from
# their pins and the front's clock gate 58 um, which raised the views' pin
# capacitance to 14 fF and cost the top about 900 slew buffers. The
# placement stage's arrangement is kept.
proc repair_setup_behind_tree {} {
  repair_timing -setup -skip_placing_again
}
