include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"

# FILES
[files]
synth = "build/synth/rast_tile/rast_tile.v"
def = "build/layout/rast_tile/6_final.def"
gds = "build/layout/rast_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile.shift.sdc"]

# MACROS
# The tile holds no macro. These are the top's, which the testbench around the tile needs.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# POWER
# Two runs are workloads. The normal-tone one gives the activity, as in the
# releases before reverse tone.
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 12.30

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the chains' ports and drives scan_out low; the layout flow swaps the flops for scan flops and stitches the chains between the ports after placement"

# PLANTED FAULTS
# Each of the project's own checks is seen to fail on a bad input. The check
# runs on what is already built, so make is told not to remake its inputs.
[[fault]]
name = "floorplan_check"
patch = "tests/faults/tile_routes_m7.patch"
command = "make -o build/layout/rast_tile/3_place.odb check-floorplan"
says = "FAIL settings"
needs = ["build/layout/rast_tile/3_place.odb"]

[[fault]]
name = "vt_mix"
build = "sed -i 's/_ASAP7_75t_L\\b/_ASAP7_75t_SL/g' build/synth/rast_tile/rast_tile.v"
command = "make -o build/synth/rast_tile/rast_tile.v -o build/synth/rast_core/rast_core.v check-vt"
says = "FAIL build/synth/rast_tile/rast_tile.v"
needs = ["build/synth/rast_tile/rast_tile.v", "build/synth/rast_core/rast_core.v"]

[[fault]]
name = "liberty_against_arcs"
patch = "tests/faults/view_without_parasitics.patch"
build = "make -o build/layout/rast_tile/6_final.odb build/layout/rast_tile/rast_tile_slow.lib"
command = "make -o build/layout/rast_tile/6_final.odb -o build/layout/rast_core/6_final.odb -o build/layout/rast_tile/rast_tile_slow.lib -o build/layout/rast_tile/rast_tile_typical.lib -o build/layout/rast_tile/rast_tile_fast.lib -o build/layout/rast_core/rast_core_slow.lib -o build/layout/rast_core/rast_core_typical.lib -o build/layout/rast_core/rast_core_fast.lib flat-timing FLAT_PARTS='arcs liberty' VIEW_LEVELS=rast_tile VIEW_CORNERS=SS"
says = "FAIL liberty_against_arcs_rast_tile_SS"
needs = ["build/layout/rast_tile/6_final.odb", "build/layout/rast_tile/6_final.v", "build/layout/rast_tile/6_final.spef", "build/layout/rast_tile/rast_tile_*.lib"]

[[fault]]
name = "scan_shift"
build = "python3 tests/faults/swap_scan_inputs.py build/layout/rast_tile/6_final.v build/layout/rast_tile/scan_chains.txt"
command = "make -o build/layout/rast_tile/6_final.odb scan-sim-tile"
says = "SCAN FAIL"
needs = ["build/layout/rast_tile/6_final.v"]

# HAND-OFF VIEWS
# The committed text views are held equal to those that make handoff builds.
[[rebuilt]]
committed = "handoff/rast_tile/*.lef"
built = "build/handoff/rast_tile/*.lef"

[[rebuilt]]
committed = "handoff/rast_tile/*.lib"
built = "build/handoff/rast_tile/*.lib"

[[rebuilt]]
committed = "handoff/rast_tile/*.sdc"
built = "build/handoff/rast_tile/*.sdc"

[[rebuilt]]
committed = "handoff/rast_tile/*.txt"
built = "build/handoff/rast_tile/*.txt"
