# laypnr's repair options for the layout stages, which flow/lib/repair.tcl
# uses when this file is read first.

# laypnr also pads every endpoint that meets the hold margin narrowly, which
# on release 1.0's tile added 375 buffers to paths that already met it.
# Only the endpoints that miss the margin are repaired.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
