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
# rail, as written by the floorplan to build/flow/floorplan/bump_feeds.toml
# for the 381.888 um by 238.680 um outline at N = 4.
[power]
sources.VDD = [
    ["M9", 36.700, 28.700],
    ["M9", 36.700, 32.700],
    ["M9", 36.700, 36.700],
    ["M9", 36.700, 40.700],
    ["M9", 36.700, 44.700],
    ["M9", 36.700, 78.700],
    ["M9", 36.700, 82.700],
    ["M9", 36.700, 86.700],
    ["M9", 36.700, 90.700],
    ["M9", 36.700, 94.700],
    ["M9", 36.700, 128.700],
    ["M9", 36.700, 132.700],
    ["M9", 36.700, 136.700],
    ["M9", 36.700, 140.700],
    ["M9", 36.700, 144.700],
    ["M9", 36.700, 178.700],
    ["M9", 36.700, 182.700],
    ["M9", 36.700, 186.700],
    ["M9", 36.700, 190.700],
    ["M9", 36.700, 194.700],
    ["M9", 36.700, 228.700],
    ["M9", 36.700, 232.700],
    ["M9", 36.700, 236.700],
    ["M9", 36.700, 240.700],
    ["M9", 36.700, 244.700],
    ["M9", 86.700, 28.700],
    ["M9", 86.700, 32.700],
    ["M9", 86.700, 36.700],
    ["M9", 86.700, 40.700],
    ["M9", 86.700, 44.700],
    ["M9", 86.700, 78.700],
    ["M9", 86.700, 82.700],
    ["M9", 86.700, 86.700],
    ["M9", 86.700, 90.700],
    ["M9", 86.700, 94.700],
    ["M9", 86.700, 128.700],
    ["M9", 86.700, 132.700],
    ["M9", 86.700, 136.700],
    ["M9", 86.700, 140.700],
    ["M9", 86.700, 144.700],
    ["M9", 86.700, 178.700],
    ["M9", 86.700, 182.700],
    ["M9", 86.700, 186.700],
    ["M9", 86.700, 190.700],
    ["M9", 86.700, 194.700],
    ["M9", 86.700, 228.700],
    ["M9", 86.700, 232.700],
    ["M9", 86.700, 236.700],
    ["M9", 86.700, 240.700],
    ["M9", 86.700, 244.700],
    ["M9", 136.700, 28.700],
    ["M9", 136.700, 32.700],
    ["M9", 136.700, 36.700],
    ["M9", 136.700, 40.700],
    ["M9", 136.700, 44.700],
    ["M9", 136.700, 78.700],
    ["M9", 136.700, 82.700],
    ["M9", 136.700, 86.700],
    ["M9", 136.700, 90.700],
    ["M9", 136.700, 94.700],
    ["M9", 136.700, 128.700],
    ["M9", 136.700, 132.700],
    ["M9", 136.700, 136.700],
    ["M9", 136.700, 140.700],
    ["M9", 136.700, 144.700],
    ["M9", 136.700, 178.700],
    ["M9", 136.700, 182.700],
    ["M9", 136.700, 186.700],
    ["M9", 136.700, 190.700],
    ["M9", 136.700, 194.700],
    ["M9", 136.700, 228.700],
    ["M9", 136.700, 232.700],
    ["M9", 136.700, 236.700],
    ["M9", 136.700, 240.700],
    ["M9", 136.700, 244.700],
    ["M9", 186.700, 28.700],
    ["M9", 186.700, 32.700],
    ["M9", 186.700, 36.700],
    ["M9", 186.700, 40.700],
    ["M9", 186.700, 44.700],
    ["M9", 186.700, 78.700],
    ["M9", 186.700, 82.700],
    ["M9", 186.700, 86.700],
    ["M9", 186.700, 90.700],
    ["M9", 186.700, 94.700],
    ["M9", 186.700, 128.700],
    ["M9", 186.700, 132.700],
    ["M9", 186.700, 136.700],
    ["M9", 186.700, 140.700],
    ["M9", 186.700, 144.700],
    ["M9", 186.700, 178.700],
    ["M9", 186.700, 182.700],
    ["M9", 186.700, 186.700],
    ["M9", 186.700, 190.700],
    ["M9", 186.700, 194.700],
    ["M9", 186.700, 228.700],
    ["M9", 186.700, 232.700],
    ["M9", 186.700, 236.700],
    ["M9", 186.700, 240.700],
    ["M9", 186.700, 244.700],
    ["M9", 236.700, 28.700],
    ["M9", 236.700, 32.700],
    ["M9", 236.700, 36.700],
    ["M9", 236.700, 40.700],
    ["M9", 236.700, 44.700],
    ["M9", 236.700, 78.700],
    ["M9", 236.700, 82.700],
    ["M9", 236.700, 86.700],
    ["M9", 236.700, 90.700],
    ["M9", 236.700, 94.700],
    ["M9", 236.700, 128.700],
    ["M9", 236.700, 132.700],
    ["M9", 236.700, 136.700],
    ["M9", 236.700, 140.700],
    ["M9", 236.700, 144.700],
    ["M9", 236.700, 178.700],
    ["M9", 236.700, 182.700],
    ["M9", 236.700, 186.700],
    ["M9", 236.700, 190.700],
    ["M9", 236.700, 194.700],
    ["M9", 236.700, 228.700],
    ["M9", 236.700, 232.700],
    ["M9", 236.700, 236.700],
    ["M9", 236.700, 240.700],
    ["M9", 236.700, 244.700],
    ["M9", 286.700, 28.700],
    ["M9", 286.700, 32.700],
    ["M9", 286.700, 36.700],
    ["M9", 286.700, 40.700],
    ["M9", 286.700, 44.700],
    ["M9", 286.700, 78.700],
    ["M9", 286.700, 82.700],
    ["M9", 286.700, 86.700],
    ["M9", 286.700, 90.700],
    ["M9", 286.700, 94.700],
    ["M9", 286.700, 128.700],
    ["M9", 286.700, 132.700],
    ["M9", 286.700, 136.700],
    ["M9", 286.700, 140.700],
    ["M9", 286.700, 144.700],
    ["M9", 286.700, 178.700],
    ["M9", 286.700, 182.700],
    ["M9", 286.700, 186.700],
    ["M9", 286.700, 190.700],
    ["M9", 286.700, 194.700],
    ["M9", 286.700, 228.700],
    ["M9", 286.700, 232.700],
    ["M9", 286.700, 236.700],
    ["M9", 286.700, 240.700],
    ["M9", 286.700, 244.700],
    ["M9", 336.700, 28.700],
    ["M9", 336.700, 32.700],
    ["M9", 336.700, 36.700],
    ["M9", 336.700, 40.700],
    ["M9", 336.700, 44.700],
    ["M9", 336.700, 78.700],
    ["M9", 336.700, 82.700],
    ["M9", 336.700, 86.700],
    ["M9", 336.700, 90.700],
    ["M9", 336.700, 94.700],
    ["M9", 336.700, 128.700],
    ["M9", 336.700, 132.700],
    ["M9", 336.700, 136.700],
    ["M9", 336.700, 140.700],
    ["M9", 336.700, 144.700],
    ["M9", 336.700, 178.700],
    ["M9", 336.700, 182.700],
    ["M9", 336.700, 186.700],
    ["M9", 336.700, 190.700],
    ["M9", 336.700, 194.700],
    ["M9", 336.700, 228.700],
    ["M9", 336.700, 232.700],
    ["M9", 336.700, 236.700],
    ["M9", 336.700, 240.700],
    ["M9", 336.700, 244.700]
]
sources.VSS = [
    ["M9", 11.700, 3.700],
    ["M9", 11.700, 7.700],
    ["M9", 11.700, 11.700],
    ["M9", 11.700, 15.700],
    ["M9", 11.700, 19.700],
    ["M9", 11.700, 53.700],
    ["M9", 11.700, 57.700],
    ["M9", 11.700, 61.700],
    ["M9", 11.700, 65.700],
    ["M9", 11.700, 69.700],
    ["M9", 11.700, 103.700],
    ["M9", 11.700, 107.700],
    ["M9", 11.700, 111.700],
    ["M9", 11.700, 115.700],
    ["M9", 11.700, 119.700],
    ["M9", 11.700, 153.700],
    ["M9", 11.700, 157.700],
    ["M9", 11.700, 161.700],
    ["M9", 11.700, 165.700],
    ["M9", 11.700, 169.700],
    ["M9", 11.700, 203.700],
    ["M9", 11.700, 207.700],
    ["M9", 11.700, 211.700],
    ["M9", 11.700, 215.700],
    ["M9", 11.700, 219.700],
    ["M9", 61.700, 3.700],
    ["M9", 61.700, 7.700],
    ["M9", 61.700, 11.700],
    ["M9", 61.700, 15.700],
    ["M9", 61.700, 19.700],
    ["M9", 61.700, 53.700],
    ["M9", 61.700, 57.700],
    ["M9", 61.700, 61.700],
    ["M9", 61.700, 65.700],
    ["M9", 61.700, 69.700],
    ["M9", 61.700, 103.700],
    ["M9", 61.700, 107.700],
    ["M9", 61.700, 111.700],
    ["M9", 61.700, 115.700],
    ["M9", 61.700, 119.700],
    ["M9", 61.700, 153.700],
    ["M9", 61.700, 157.700],
    ["M9", 61.700, 161.700],
    ["M9", 61.700, 165.700],
    ["M9", 61.700, 169.700],
    ["M9", 61.700, 203.700],
    ["M9", 61.700, 207.700],
    ["M9", 61.700, 211.700],
    ["M9", 61.700, 215.700],
    ["M9", 61.700, 219.700],
    ["M9", 111.700, 3.700],
    ["M9", 111.700, 7.700],
    ["M9", 111.700, 11.700],
    ["M9", 111.700, 15.700],
    ["M9", 111.700, 19.700],
    ["M9", 111.700, 53.700],
    ["M9", 111.700, 57.700],
    ["M9", 111.700, 61.700],
    ["M9", 111.700, 65.700],
    ["M9", 111.700, 69.700],
    ["M9", 111.700, 103.700],
    ["M9", 111.700, 107.700],
    ["M9", 111.700, 111.700],
    ["M9", 111.700, 115.700],
    ["M9", 111.700, 119.700],
    ["M9", 111.700, 153.700],
    ["M9", 111.700, 157.700],
    ["M9", 111.700, 161.700],
    ["M9", 111.700, 165.700],
    ["M9", 111.700, 169.700],
    ["M9", 111.700, 203.700],
    ["M9", 111.700, 207.700],
    ["M9", 111.700, 211.700],
    ["M9", 111.700, 215.700],
    ["M9", 111.700, 219.700],
    ["M9", 161.700, 3.700],
    ["M9", 161.700, 7.700],
    ["M9", 161.700, 11.700],
    ["M9", 161.700, 15.700],
    ["M9", 161.700, 19.700],
    ["M9", 161.700, 53.700],
    ["M9", 161.700, 57.700],
    ["M9", 161.700, 61.700],
    ["M9", 161.700, 65.700],
    ["M9", 161.700, 69.700],
    ["M9", 161.700, 103.700],
    ["M9", 161.700, 107.700],
    ["M9", 161.700, 111.700],
    ["M9", 161.700, 115.700],
    ["M9", 161.700, 119.700],
    ["M9", 161.700, 153.700],
    ["M9", 161.700, 157.700],
    ["M9", 161.700, 161.700],
    ["M9", 161.700, 165.700],
    ["M9", 161.700, 169.700],
    ["M9", 161.700, 203.700],
    ["M9", 161.700, 207.700],
    ["M9", 161.700, 211.700],
    ["M9", 161.700, 215.700],
    ["M9", 161.700, 219.700],
    ["M9", 211.700, 3.700],
    ["M9", 211.700, 7.700],
    ["M9", 211.700, 11.700],
    ["M9", 211.700, 15.700],
    ["M9", 211.700, 19.700],
    ["M9", 211.700, 53.700],
    ["M9", 211.700, 57.700],
    ["M9", 211.700, 61.700],
    ["M9", 211.700, 65.700],
    ["M9", 211.700, 69.700],
    ["M9", 211.700, 103.700],
    ["M9", 211.700, 107.700],
    ["M9", 211.700, 111.700],
    ["M9", 211.700, 115.700],
    ["M9", 211.700, 119.700],
    ["M9", 211.700, 153.700],
    ["M9", 211.700, 157.700],
    ["M9", 211.700, 161.700],
    ["M9", 211.700, 165.700],
    ["M9", 211.700, 169.700],
    ["M9", 211.700, 203.700],
    ["M9", 211.700, 207.700],
    ["M9", 211.700, 211.700],
    ["M9", 211.700, 215.700],
    ["M9", 211.700, 219.700],
    ["M9", 261.700, 3.700],
    ["M9", 261.700, 7.700],
    ["M9", 261.700, 11.700],
    ["M9", 261.700, 15.700],
    ["M9", 261.700, 19.700],
    ["M9", 261.700, 53.700],
    ["M9", 261.700, 57.700],
    ["M9", 261.700, 61.700],
    ["M9", 261.700, 65.700],
    ["M9", 261.700, 69.700],
    ["M9", 261.700, 103.700],
    ["M9", 261.700, 107.700],
    ["M9", 261.700, 111.700],
    ["M9", 261.700, 115.700],
    ["M9", 261.700, 119.700],
    ["M9", 261.700, 153.700],
    ["M9", 261.700, 157.700],
    ["M9", 261.700, 161.700],
    ["M9", 261.700, 165.700],
    ["M9", 261.700, 169.700],
    ["M9", 261.700, 203.700],
    ["M9", 261.700, 207.700],
    ["M9", 261.700, 211.700],
    ["M9", 261.700, 215.700],
    ["M9", 261.700, 219.700],
    ["M9", 311.700, 3.700],
    ["M9", 311.700, 7.700],
    ["M9", 311.700, 11.700],
    ["M9", 311.700, 15.700],
    ["M9", 311.700, 19.700],
    ["M9", 311.700, 53.700],
    ["M9", 311.700, 57.700],
    ["M9", 311.700, 61.700],
    ["M9", 311.700, 65.700],
    ["M9", 311.700, 69.700],
    ["M9", 311.700, 103.700],
    ["M9", 311.700, 107.700],
    ["M9", 311.700, 111.700],
    ["M9", 311.700, 115.700],
    ["M9", 311.700, 119.700],
    ["M9", 311.700, 153.700],
    ["M9", 311.700, 157.700],
    ["M9", 311.700, 161.700],
    ["M9", 311.700, 165.700],
    ["M9", 311.700, 169.700],
    ["M9", 311.700, 203.700],
    ["M9", 311.700, 207.700],
    ["M9", 311.700, 211.700],
    ["M9", 311.700, 215.700],
    ["M9", 311.700, 219.700],
    ["M9", 361.700, 3.700],
    ["M9", 361.700, 7.700],
    ["M9", 361.700, 11.700],
    ["M9", 361.700, 15.700],
    ["M9", 361.700, 19.700],
    ["M9", 361.700, 53.700],
    ["M9", 361.700, 57.700],
    ["M9", 361.700, 61.700],
    ["M9", 361.700, 65.700],
    ["M9", 361.700, 69.700],
    ["M9", 361.700, 103.700],
    ["M9", 361.700, 107.700],
    ["M9", 361.700, 111.700],
    ["M9", 361.700, 115.700],
    ["M9", 361.700, 119.700],
    ["M9", 361.700, 153.700],
    ["M9", 361.700, 157.700],
    ["M9", 361.700, 161.700],
    ["M9", 361.700, 165.700],
    ["M9", 361.700, 169.700],
    ["M9", 361.700, 203.700],
    ["M9", 361.700, 207.700],
    ["M9", 361.700, 211.700],
    ["M9", 361.700, 215.700],
    ["M9", 361.700, 219.700]
]
