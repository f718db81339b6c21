include = ["signoff/rast_tile.limits.toml", "signoff/rast_tile-tone.frozen.toml"]
design = "designs/rast_tile-tone.json"

# FILES
[files]
synth = "build/eco/reverse_tone/synth/rast_tile/rast_tile.v"
def = "build/eco/reverse_tone/layout/rast_tile/6_final.def"
gds = "build/eco/reverse_tone/layout/rast_tile/6_final.gds"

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
reason = "the RTL declares the chains' ports and drives scan_out low; the layout flow swaps the flops for scan flops and stitches the chains between the ports after placement, and the ECO stitches its new flops into those chains"


# ECO TARGETS
# The frozen table's start is the released routed tile, and its exceptions
# are written by the ECO stage.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_net_added"
value = "cells_added - cells_removed"
max = 1000

[[goal]]
figure = "cells_added"

# HAND-OFF VIEWS
# The ECO's views have a folder of their own. Release 1.0's stay as they were
# handed off, held by signoff/rast_tile.toml.
[[rebuilt]]
committed = "handoff/reverse_tone/rast_tile/*.lef"
built = "build/handoff-reverse_tone/rast_tile/*.lef"

[[rebuilt]]
committed = "handoff/reverse_tone/rast_tile/*.lib"
built = "build/handoff-reverse_tone/rast_tile/*.lib"

[[rebuilt]]
committed = "handoff/reverse_tone/rast_tile/*.sdc"
built = "build/handoff-reverse_tone/rast_tile/*.sdc"

[[rebuilt]]
committed = "handoff/reverse_tone/rast_tile/*.txt"
built = "build/handoff-reverse_tone/rast_tile/*.txt"
