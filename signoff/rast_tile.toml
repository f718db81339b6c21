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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the chains' ports and drives scan_out low; the layout flow swaps the flops for scan flops and stitches the chains between the ports after placement"
