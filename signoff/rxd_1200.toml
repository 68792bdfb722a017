# ----------------------------------------------------------------------------
# rxd_1200.toml : sign-off configuration of the rxd block, 1,200 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/rxd_1200.limits.toml", "signoff/rxd.common.toml"]
design  = "design.json"

# The layout judged; -D layout=build/flow/route/route.def, say, for an
# earlier stage
[vars]
layout = "build/flow/final/rxd.def"

[files]
synth = "build/flow/synth/rxd.v"
def   = "$layout"
gds   = "build/flow/final/rxd.gds"
