design = "designs/rast_core.json"
# The testbench and the gate-level runs simulate all eight tiles, so every time-out is tripled.
patience = 3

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
lef = "build/layout/rast_tile/rast_tile.lef"
gds = "build/layout/rast_tile/6_final.gds"
lib = { slow = "build/layout/rast_tile/rast_tile_slow.lib", typical = "build/layout/rast_tile/rast_tile_typical.lib", fast = "build/layout/rast_tile/rast_tile_fast.lib" }

# POWER
# The figure counts the macros' own views as well as the limits' estimates.
# Two runs are workloads. The normal-tone one gives the activity, as in the
# releases before reverse tone.
[power]
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 343.0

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
