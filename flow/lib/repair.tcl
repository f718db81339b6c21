# HOLD REPAIR
# The tools' own repair options come from the hook file when one is given.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
if {[info commands repair_hold] eq ""} {
  proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
  }
}

# SETUP REPAIR BEHIND THE TREE
# The placement stage's arrangement (port buffers at their pins, memory-port
# cells out of the chain lane) must survive the repairs after the tree.
if {[info commands repair_setup_behind_tree] eq ""} {
  proc repair_setup_behind_tree {} {
    repair_timing -setup
  }
}

# The kit's delay cells are barred with the other weak cells, but hold
# repair takes them, since one gives the delay of two or three buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc hold_repair {margin} {
  unset_dont_use $::hold_delay_cells
  repair_hold $margin
  set_dont_use $::hold_delay_cells
}
