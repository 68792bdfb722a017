# ----------------------------------------------------------------------------
# rxd.toml : sign-off configuration of the rxd block
# ----------------------------------------------------------------------------

include = "signoff/rxd.limits.toml"
design  = "design.json"

# The stage whose DEF is judged; -D stage=place or cts while no route exists
[vars]
stage = "route"

[files]
synth = "build/flow/synth/rxd.v"
def   = "build/flow/$stage/$stage.def"
gds   = "build/flow/final/rxd.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# The specification gives the scan ports no functional budget. They take
# those of the core ports and of the ring, so that each chain's first scan
# input is timed.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.450]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous at the pin, synchronised in core_clk and applied synchronously"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous at the pin, synchronised in ring_clk and applied synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.u_regs.acknowledge", "u_init.core_reset", "u_init.init_busy"]
reason = "ring handshake request and acknowledge, and the core's reset and sweep state, each a level into rxd_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.flit_address", "u_ring.flit_write", "u_ring.flit_data", "u_ring.u_regs.read_data"]
reason = "held stable under the request or the acknowledge, and loaded through a clock gate that the synchronised handshake enables"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power feeds
# ----------------------------------------------------------------------------

# Points along each rail's M9 strap under its 16 um bumps, 50 um apart per
# rail, as the floorplan writes them to build/flow/floorplan/bump_feeds.toml,
# for the 378.432 um by 236.520 um core at N = 3.
[power]
sources.VDD = [
    ["M9", 38.860, 30.860],
    ["M9", 38.860, 34.860],
    ["M9", 38.860, 38.860],
    ["M9", 38.860, 42.860],
    ["M9", 38.860, 46.860],
    ["M9", 38.860, 80.860],
    ["M9", 38.860, 84.860],
    ["M9", 38.860, 88.860],
    ["M9", 38.860, 92.860],
    ["M9", 38.860, 96.860],
    ["M9", 38.860, 130.860],
    ["M9", 38.860, 134.860],
    ["M9", 38.860, 138.860],
    ["M9", 38.860, 142.860],
    ["M9", 38.860, 146.860],
    ["M9", 38.860, 180.860],
    ["M9", 38.860, 184.860],
    ["M9", 38.860, 188.860],
    ["M9", 38.860, 192.860],
    ["M9", 38.860, 196.860],
    ["M9", 88.860, 30.860],
    ["M9", 88.860, 34.860],
    ["M9", 88.860, 38.860],
    ["M9", 88.860, 42.860],
    ["M9", 88.860, 46.860],
    ["M9", 88.860, 80.860],
    ["M9", 88.860, 84.860],
    ["M9", 88.860, 88.860],
    ["M9", 88.860, 92.860],
    ["M9", 88.860, 96.860],
    ["M9", 88.860, 130.860],
    ["M9", 88.860, 134.860],
    ["M9", 88.860, 138.860],
    ["M9", 88.860, 142.860],
    ["M9", 88.860, 146.860],
    ["M9", 88.860, 180.860],
    ["M9", 88.860, 184.860],
    ["M9", 88.860, 188.860],
    ["M9", 88.860, 192.860],
    ["M9", 88.860, 196.860],
    ["M9", 138.860, 30.860],
    ["M9", 138.860, 34.860],
    ["M9", 138.860, 38.860],
    ["M9", 138.860, 42.860],
    ["M9", 138.860, 46.860],
    ["M9", 138.860, 80.860],
    ["M9", 138.860, 84.860],
    ["M9", 138.860, 88.860],
    ["M9", 138.860, 92.860],
    ["M9", 138.860, 96.860],
    ["M9", 138.860, 130.860],
    ["M9", 138.860, 134.860],
    ["M9", 138.860, 138.860],
    ["M9", 138.860, 142.860],
    ["M9", 138.860, 146.860],
    ["M9", 138.860, 180.860],
    ["M9", 138.860, 184.860],
    ["M9", 138.860, 188.860],
    ["M9", 138.860, 192.860],
    ["M9", 138.860, 196.860],
    ["M9", 188.860, 30.860],
    ["M9", 188.860, 34.860],
    ["M9", 188.860, 38.860],
    ["M9", 188.860, 42.860],
    ["M9", 188.860, 46.860],
    ["M9", 188.860, 80.860],
    ["M9", 188.860, 84.860],
    ["M9", 188.860, 88.860],
    ["M9", 188.860, 92.860],
    ["M9", 188.860, 96.860],
    ["M9", 188.860, 130.860],
    ["M9", 188.860, 134.860],
    ["M9", 188.860, 138.860],
    ["M9", 188.860, 142.860],
    ["M9", 188.860, 146.860],
    ["M9", 188.860, 180.860],
    ["M9", 188.860, 184.860],
    ["M9", 188.860, 188.860],
    ["M9", 188.860, 192.860],
    ["M9", 188.860, 196.860],
    ["M9", 238.860, 30.860],
    ["M9", 238.860, 34.860],
    ["M9", 238.860, 38.860],
    ["M9", 238.860, 42.860],
    ["M9", 238.860, 46.860],
    ["M9", 238.860, 80.860],
    ["M9", 238.860, 84.860],
    ["M9", 238.860, 88.860],
    ["M9", 238.860, 92.860],
    ["M9", 238.860, 96.860],
    ["M9", 238.860, 130.860],
    ["M9", 238.860, 134.860],
    ["M9", 238.860, 138.860],
    ["M9", 238.860, 142.860],
    ["M9", 238.860, 146.860],
    ["M9", 238.860, 180.860],
    ["M9", 238.860, 184.860],
    ["M9", 238.860, 188.860],
    ["M9", 238.860, 192.860],
    ["M9", 238.860, 196.860],
    ["M9", 288.860, 30.860],
    ["M9", 288.860, 34.860],
    ["M9", 288.860, 38.860],
    ["M9", 288.860, 42.860],
    ["M9", 288.860, 46.860],
    ["M9", 288.860, 80.860],
    ["M9", 288.860, 84.860],
    ["M9", 288.860, 88.860],
    ["M9", 288.860, 92.860],
    ["M9", 288.860, 96.860],
    ["M9", 288.860, 130.860],
    ["M9", 288.860, 134.860],
    ["M9", 288.860, 138.860],
    ["M9", 288.860, 142.860],
    ["M9", 288.860, 146.860],
    ["M9", 288.860, 180.860],
    ["M9", 288.860, 184.860],
    ["M9", 288.860, 188.860],
    ["M9", 288.860, 192.860],
    ["M9", 288.860, 196.860],
    ["M9", 338.860, 30.860],
    ["M9", 338.860, 34.860],
    ["M9", 338.860, 38.860],
    ["M9", 338.860, 42.860],
    ["M9", 338.860, 46.860],
    ["M9", 338.860, 80.860],
    ["M9", 338.860, 84.860],
    ["M9", 338.860, 88.860],
    ["M9", 338.860, 92.860],
    ["M9", 338.860, 96.860],
    ["M9", 338.860, 130.860],
    ["M9", 338.860, 134.860],
    ["M9", 338.860, 138.860],
    ["M9", 338.860, 142.860],
    ["M9", 338.860, 146.860],
    ["M9", 338.860, 180.860],
    ["M9", 338.860, 184.860],
    ["M9", 338.860, 188.860],
    ["M9", 338.860, 192.860],
    ["M9", 338.860, 196.860]
]
sources.VSS = [
    ["M9", 13.860, 5.860],
    ["M9", 13.860, 9.860],
    ["M9", 13.860, 13.860],
    ["M9", 13.860, 17.860],
    ["M9", 13.860, 21.860],
    ["M9", 13.860, 55.860],
    ["M9", 13.860, 59.860],
    ["M9", 13.860, 63.860],
    ["M9", 13.860, 67.860],
    ["M9", 13.860, 71.860],
    ["M9", 13.860, 105.860],
    ["M9", 13.860, 109.860],
    ["M9", 13.860, 113.860],
    ["M9", 13.860, 117.860],
    ["M9", 13.860, 121.860],
    ["M9", 13.860, 155.860],
    ["M9", 13.860, 159.860],
    ["M9", 13.860, 163.860],
    ["M9", 13.860, 167.860],
    ["M9", 13.860, 171.860],
    ["M9", 13.860, 205.860],
    ["M9", 13.860, 209.860],
    ["M9", 13.860, 213.860],
    ["M9", 13.860, 217.860],
    ["M9", 13.860, 221.860],
    ["M9", 63.860, 5.860],
    ["M9", 63.860, 9.860],
    ["M9", 63.860, 13.860],
    ["M9", 63.860, 17.860],
    ["M9", 63.860, 21.860],
    ["M9", 63.860, 55.860],
    ["M9", 63.860, 59.860],
    ["M9", 63.860, 63.860],
    ["M9", 63.860, 67.860],
    ["M9", 63.860, 71.860],
    ["M9", 63.860, 105.860],
    ["M9", 63.860, 109.860],
    ["M9", 63.860, 113.860],
    ["M9", 63.860, 117.860],
    ["M9", 63.860, 121.860],
    ["M9", 63.860, 155.860],
    ["M9", 63.860, 159.860],
    ["M9", 63.860, 163.860],
    ["M9", 63.860, 167.860],
    ["M9", 63.860, 171.860],
    ["M9", 63.860, 205.860],
    ["M9", 63.860, 209.860],
    ["M9", 63.860, 213.860],
    ["M9", 63.860, 217.860],
    ["M9", 63.860, 221.860],
    ["M9", 113.860, 5.860],
    ["M9", 113.860, 9.860],
    ["M9", 113.860, 13.860],
    ["M9", 113.860, 17.860],
    ["M9", 113.860, 21.860],
    ["M9", 113.860, 55.860],
    ["M9", 113.860, 59.860],
    ["M9", 113.860, 63.860],
    ["M9", 113.860, 67.860],
    ["M9", 113.860, 71.860],
    ["M9", 113.860, 105.860],
    ["M9", 113.860, 109.860],
    ["M9", 113.860, 113.860],
    ["M9", 113.860, 117.860],
    ["M9", 113.860, 121.860],
    ["M9", 113.860, 155.860],
    ["M9", 113.860, 159.860],
    ["M9", 113.860, 163.860],
    ["M9", 113.860, 167.860],
    ["M9", 113.860, 171.860],
    ["M9", 113.860, 205.860],
    ["M9", 113.860, 209.860],
    ["M9", 113.860, 213.860],
    ["M9", 113.860, 217.860],
    ["M9", 113.860, 221.860],
    ["M9", 163.860, 5.860],
    ["M9", 163.860, 9.860],
    ["M9", 163.860, 13.860],
    ["M9", 163.860, 17.860],
    ["M9", 163.860, 21.860],
    ["M9", 163.860, 55.860],
    ["M9", 163.860, 59.860],
    ["M9", 163.860, 63.860],
    ["M9", 163.860, 67.860],
    ["M9", 163.860, 71.860],
    ["M9", 163.860, 105.860],
    ["M9", 163.860, 109.860],
    ["M9", 163.860, 113.860],
    ["M9", 163.860, 117.860],
    ["M9", 163.860, 121.860],
    ["M9", 163.860, 155.860],
    ["M9", 163.860, 159.860],
    ["M9", 163.860, 163.860],
    ["M9", 163.860, 167.860],
    ["M9", 163.860, 171.860],
    ["M9", 163.860, 205.860],
    ["M9", 163.860, 209.860],
    ["M9", 163.860, 213.860],
    ["M9", 163.860, 217.860],
    ["M9", 163.860, 221.860],
    ["M9", 213.860, 5.860],
    ["M9", 213.860, 9.860],
    ["M9", 213.860, 13.860],
    ["M9", 213.860, 17.860],
    ["M9", 213.860, 21.860],
    ["M9", 213.860, 55.860],
    ["M9", 213.860, 59.860],
    ["M9", 213.860, 63.860],
    ["M9", 213.860, 67.860],
    ["M9", 213.860, 71.860],
    ["M9", 213.860, 105.860],
    ["M9", 213.860, 109.860],
    ["M9", 213.860, 113.860],
    ["M9", 213.860, 117.860],
    ["M9", 213.860, 121.860],
    ["M9", 213.860, 155.860],
    ["M9", 213.860, 159.860],
    ["M9", 213.860, 163.860],
    ["M9", 213.860, 167.860],
    ["M9", 213.860, 171.860],
    ["M9", 213.860, 205.860],
    ["M9", 213.860, 209.860],
    ["M9", 213.860, 213.860],
    ["M9", 213.860, 217.860],
    ["M9", 213.860, 221.860],
    ["M9", 263.860, 5.860],
    ["M9", 263.860, 9.860],
    ["M9", 263.860, 13.860],
    ["M9", 263.860, 17.860],
    ["M9", 263.860, 21.860],
    ["M9", 263.860, 55.860],
    ["M9", 263.860, 59.860],
    ["M9", 263.860, 63.860],
    ["M9", 263.860, 67.860],
    ["M9", 263.860, 71.860],
    ["M9", 263.860, 105.860],
    ["M9", 263.860, 109.860],
    ["M9", 263.860, 113.860],
    ["M9", 263.860, 117.860],
    ["M9", 263.860, 121.860],
    ["M9", 263.860, 155.860],
    ["M9", 263.860, 159.860],
    ["M9", 263.860, 163.860],
    ["M9", 263.860, 167.860],
    ["M9", 263.860, 171.860],
    ["M9", 263.860, 205.860],
    ["M9", 263.860, 209.860],
    ["M9", 263.860, 213.860],
    ["M9", 263.860, 217.860],
    ["M9", 263.860, 221.860],
    ["M9", 313.860, 5.860],
    ["M9", 313.860, 9.860],
    ["M9", 313.860, 13.860],
    ["M9", 313.860, 17.860],
    ["M9", 313.860, 21.860],
    ["M9", 313.860, 55.860],
    ["M9", 313.860, 59.860],
    ["M9", 313.860, 63.860],
    ["M9", 313.860, 67.860],
    ["M9", 313.860, 71.860],
    ["M9", 313.860, 105.860],
    ["M9", 313.860, 109.860],
    ["M9", 313.860, 113.860],
    ["M9", 313.860, 117.860],
    ["M9", 313.860, 121.860],
    ["M9", 313.860, 155.860],
    ["M9", 313.860, 159.860],
    ["M9", 313.860, 163.860],
    ["M9", 313.860, 167.860],
    ["M9", 313.860, 171.860],
    ["M9", 313.860, 205.860],
    ["M9", 313.860, 209.860],
    ["M9", 313.860, 213.860],
    ["M9", 313.860, 217.860],
    ["M9", 313.860, 221.860],
    ["M9", 363.860, 5.860],
    ["M9", 363.860, 9.860],
    ["M9", 363.860, 13.860],
    ["M9", 363.860, 17.860],
    ["M9", 363.860, 21.860],
    ["M9", 363.860, 55.860],
    ["M9", 363.860, 59.860],
    ["M9", 363.860, 63.860],
    ["M9", 363.860, 67.860],
    ["M9", 363.860, 71.860],
    ["M9", 363.860, 105.860],
    ["M9", 363.860, 109.860],
    ["M9", 363.860, 113.860],
    ["M9", 363.860, 117.860],
    ["M9", 363.860, 121.860],
    ["M9", 363.860, 155.860],
    ["M9", 363.860, 159.860],
    ["M9", 363.860, 163.860],
    ["M9", 363.860, 167.860],
    ["M9", 363.860, 171.860],
    ["M9", 363.860, 205.860],
    ["M9", 363.860, 209.860],
    ["M9", 363.860, 213.860],
    ["M9", 363.860, 217.860],
    ["M9", 363.860, 221.860]
]
