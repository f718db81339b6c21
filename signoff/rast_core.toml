include = ["signoff/rast_core.limits.toml", "signoff/rast_core.sources.toml", "signoff/rast_core.common.toml"]

# FILES
[files]
synth = "build/synth/rast_core/rast_core.v"
def = "build/layout/rast_core/6_final.def"
gds = "build/layout/rast_core/6_final.gds"

# PLANTED FAULTS
# Each of the project's own checks is seen to fail on a bad input. The check
# runs on what is already built, so make is told not to remake its inputs.
[[fault]]
name = "clocks_and_macro_alignment"
build = "python3 tests/faults/scale_spef.py build/layout/rast_core/6_final.spef regfile_clock_0_0_net --res 10"
command = "make -o build/layout/rast_tile/6_final.odb -o build/layout/rast_core/6_final.odb check-clocks"
says = "FAIL macro_clocks"
needs = ["build/layout/rast_tile/6_final.v", "build/layout/rast_tile/6_final.spef", "build/layout/rast_core/6_final.v", "build/layout/rast_core/6_final.spef"]

[[fault]]
name = "channels"
patch = "tests/faults/wide_tile_channels.patch"
build = "make -o build/synth/rast_core/rast_core.v -o build/layout/rast_tile/rast_tile.lef -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib build/layout/rast_core/1_floorplan.odb"
command = "make -o build/layout/rast_core/1_floorplan.odb check-channels"
says = "FAIL tile_channels"
needs = ["build/synth/rast_core/rast_core.v", "build/layout/rast_tile/rast_tile_*.lib", "build/layout/rast_core/1_floorplan.odb"]

[[fault]]
name = "flat_timing"
build = "python3 tests/faults/scale_spef.py build/layout/rast_core/6_final.spef trunk_eee_pin_1_net --res 20"
command = "make -o build/layout/rast_tile/6_final.odb -o build/layout/rast_core/6_final.odb -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib -o build/layout/rast_core/rast_core_slow.lib -o build/layout/rast_core/rast_core_typical.lib -o build/layout/rast_core/rast_core_fast.lib flat-timing FLAT_PARTS=flat FLAT_CORNERS=FF FLAT_MODES=func"
says = "FAIL flat_timing_func"
needs = ["build/layout/rast_tile/6_final.v", "build/layout/rast_tile/6_final.spef", "build/layout/rast_core/6_final.v", "build/layout/rast_core/6_final.spef"]

[[fault]]
name = "models_against_flat"
build = "python3 tests/faults/scale_spef.py build/layout/rast_tile/6_final.spef 'chain_out_data.*' --cap 20"
command = "make -o build/layout/rast_tile/6_final.odb -o build/layout/rast_core/6_final.odb -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib -o build/layout/rast_core/rast_core_slow.lib -o build/layout/rast_core/rast_core_typical.lib -o build/layout/rast_core/rast_core_fast.lib flat-timing FLAT_PARTS='model common' FLAT_CORNERS=SS FLAT_MODES=func"
says = "FAIL model_against_flat_func"
needs = ["build/layout/rast_tile/6_final.v", "build/layout/rast_tile/6_final.spef", "build/layout/rast_core/6_final.v", "build/layout/rast_core/6_final.spef", "build/layout/rast_tile/rast_tile_*.lib"]

[[fault]]
name = "reset_simulation"
patch = "tests/faults/gray_valid_reset.patch"
command = "make -o build/layout/rast_tile/6_final.odb reset-sim"
says = "RESET FAIL"
needs = ["build/layout/rast_tile/6_final.v"]

# HAND-OFF VIEWS
# The committed text views are held equal to those that make handoff builds.
[[rebuilt]]
committed = "handoff/rast_core/*.lef"
built = "build/handoff/rast_core/*.lef"

[[rebuilt]]
committed = "handoff/rast_core/*.lib"
built = "build/handoff/rast_core/*.lib"

[[rebuilt]]
committed = "handoff/rast_core/*.sdc"
built = "build/handoff/rast_core/*.sdc"

[[rebuilt]]
committed = "handoff/rast_core/*.txt"
built = "build/handoff/rast_core/*.txt"

# CROSSINGS IN SHIFT
# On the layouts seen, the search follows a read-data register's data input
# in shift only where its scan enable net drives no clk_fab register, whose
# enable the shift constraints hold at 1. In this layout some read-data
# registers have such a net, so the FIFO words show as crossings in shift.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.read_data"]
reason = "in scan shift every register loads its scan input, so no FIFO word is captured into read_data; the shift constraints hold the clk_fab scan enables and the entries' clock gates open, which the qualified scheme cannot follow"
