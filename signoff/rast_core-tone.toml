include = ["signoff/rast_core.limits.toml", "signoff/rast_core.sources.toml", "signoff/rast_core-tone.frozen.toml"]
design = "designs/rast_core-tone.json"
# The testbench and the gate-level runs simulate all eight tiles, so every time-out is tripled.
patience = 3

# FILES
[files]
synth = "build/eco/reverse_tone/synth/rast_core/rast_core.v"
def = "build/eco/reverse_tone/layout/rast_core/6_final.def"
gds = "build/eco/reverse_tone/layout/rast_core/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rast_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_core.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "rast_tile"
lef = "build/eco/reverse_tone/layout/rast_tile/rast_tile.lef"
gds = "build/eco/reverse_tone/layout/rast_tile/6_final.gds"
lib = { slow = "build/eco/reverse_tone/layout/rast_tile/rast_tile_slow.lib", typical = "build/eco/reverse_tone/layout/rast_tile/rast_tile_typical.lib", fast = "build/eco/reverse_tone/layout/rast_tile/rast_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n"]
to = ["u_reset_ctrl.u_sync_pins_core.meta", "u_reset_ctrl.u_sync_pins_fab.meta"]
reason = "asynchronous reset pins, each synchronized in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.request", "u_reset_ctrl.fab_need", "u_reset_ctrl.fab_ack"]
reason = "reset handshake between the read and write sides of the fabric FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray"]
gated_by = ["u_reset_ctrl.request"]
reason = "Gray write pointer into the core domain, cleared with the read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
gated_by = ["u_reset_ctrl.fifo_write_reset"]
reason = "Gray read pointer into the fabric domain, cleared with the write side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.read_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

# ECO TARGETS
# The frozen table's start is the released routed top, and its exceptions
# are written by the ECO stage.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_net_added"
value = "cells_added - cells_removed"
max = 200

[[goal]]
figure = "cells_added"

# HAND-OFF VIEWS
# The ECO's views have a folder of their own. Release 1.0's stay as they were
# handed off, held by signoff/rast_core.toml.
[[rebuilt]]
committed = "handoff/reverse_tone/rast_core/*.lef"
built = "build/handoff-reverse_tone/rast_core/*.lef"

[[rebuilt]]
committed = "handoff/reverse_tone/rast_core/*.lib"
built = "build/handoff-reverse_tone/rast_core/*.lib"

[[rebuilt]]
committed = "handoff/reverse_tone/rast_core/*.sdc"
built = "build/handoff-reverse_tone/rast_core/*.sdc"

[[rebuilt]]
committed = "handoff/reverse_tone/rast_core/*.txt"
built = "build/handoff-reverse_tone/rast_core/*.txt"
