include = ["signoff/rast_core-2x4.limits.toml", "signoff/rast_core-2x4.sources.toml", "signoff/rast_core.common.toml"]

# FILES
# The same top netlist as the row core, laid out in two rows of four tiles.
[files]
synth = "build/synth/rast_core/rast_core.v"
def = "build/layout/rast_core-2x4/6_final.def"
gds = "build/layout/rast_core-2x4/6_final.gds"

# GOALS
# The row core's goal for the top's own cells holds here too: the collector
# lanes are about as long in sum, and the chain's turn adds repeaters.
[[goal]]
figure = "placed_cells"
max = 26000

# PLANTED FAULTS
# Each of the derivative's own checks is seen to fail on a bad input. The
# check runs on what is already built, so make is told not to remake its
# inputs.
[[fault]]
name = "block_pin_tracks"
patch = "tests/faults/r180_plain_grid.patch"
build = "make -o build/synth/rast_core/rast_core.v -o build/layout/rast_tile/rast_tile.lef -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib build/layout/rast_core-2x4/1_2_pins.odb"
command = "make -o build/layout/rast_core-2x4/1_2_pins.odb check-floorplan-2x4"
says = "FAIL block_pin_tracks"
needs = ["build/synth/rast_core/rast_core.v", "build/layout/rast_tile/rast_tile.lef", "build/layout/rast_tile/rast_tile_*.lib", "build/layout/rast_core-2x4/1_2_pins.odb"]

[[fault]]
name = "channels"
patch = "tests/faults/wide_tile_channels_2x4.patch"
build = "make -o build/synth/rast_core/rast_core.v -o build/layout/rast_tile/rast_tile.lef -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib build/layout/rast_core-2x4/1_2_pins.odb"
command = "make -o build/layout/rast_core-2x4/1_2_pins.odb check-channels-2x4"
says = "FAIL tile_channels"
needs = ["build/synth/rast_core/rast_core.v", "build/layout/rast_tile/rast_tile.lef", "build/layout/rast_tile/rast_tile_*.lib", "build/layout/rast_core-2x4/1_2_pins.odb"]

[[fault]]
name = "clocks_and_macro_alignment"
build = "python3 tests/faults/scale_spef.py build/layout/rast_core-2x4/6_final.spef regfile_clock_4_0_net --res 10"
command = "make -o build/layout/rast_tile/6_final.odb -o build/layout/rast_core-2x4/6_final.odb check-clocks-2x4"
says = "FAIL macro_clocks"
needs = ["build/layout/rast_tile/6_final.v", "build/layout/rast_tile/6_final.spef", "build/layout/rast_core-2x4/6_final.v", "build/layout/rast_core-2x4/6_final.spef"]

[[fault]]
name = "flat_timing"
build = "python3 tests/faults/scale_spef.py build/layout/rast_core-2x4/6_final.spef trunk_ee_s_net --res 20"
command = "make -o build/layout/rast_tile/6_final.odb -o build/layout/rast_core-2x4/6_final.odb -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib -o build/layout/rast_core-2x4/rast_core_slow.lib -o build/layout/rast_core-2x4/rast_core_typical.lib -o build/layout/rast_core-2x4/rast_core_fast.lib flat-timing-2x4 FLAT_PARTS=flat FLAT_CORNERS=FF FLAT_MODES=func"
says = "FAIL flat_timing_func"
needs = ["build/layout/rast_tile/6_final.v", "build/layout/rast_tile/6_final.spef", "build/layout/rast_core-2x4/6_final.v", "build/layout/rast_core-2x4/6_final.spef"]

[[fault]]
name = "models_against_flat"
build = "python3 tests/faults/scale_spef.py build/layout/rast_tile/6_final.spef 'chain_out_data.*' --cap 20"
command = "make -o build/layout/rast_tile/6_final.odb -o build/layout/rast_core-2x4/6_final.odb -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib -o build/layout/rast_core-2x4/rast_core_slow.lib -o build/layout/rast_core-2x4/rast_core_typical.lib -o build/layout/rast_core-2x4/rast_core_fast.lib flat-timing-2x4 FLAT_PARTS='model common' FLAT_CORNERS=SS FLAT_MODES=func"
says = "FAIL model_against_flat_func"
needs = ["build/layout/rast_tile/6_final.v", "build/layout/rast_tile/6_final.spef", "build/layout/rast_core-2x4/6_final.v", "build/layout/rast_core-2x4/6_final.spef", "build/layout/rast_tile/rast_tile_*.lib"]

# HAND-OFF VIEWS
# The committed text views are held equal to those that make handoff builds.
[[rebuilt]]
committed = "handoff/rast_core-2x4/*.lef"
built = "build/handoff/rast_core-2x4/*.lef"

[[rebuilt]]
committed = "handoff/rast_core-2x4/*.lib"
built = "build/handoff/rast_core-2x4/*.lib"

[[rebuilt]]
committed = "handoff/rast_core-2x4/*.sdc"
built = "build/handoff/rast_core-2x4/*.sdc"

[[rebuilt]]
committed = "handoff/rast_core-2x4/*.txt"
built = "build/handoff/rast_core-2x4/*.txt"

# CROSSINGS IN SHIFT
# Every read-data register of this layout shares its scan enable net with
# clk_fab registers, whose enables the shift constraints hold at 1, so the
# search finds no FIFO word crossing in shift and the row core's entry for
# them would match nothing.
