# ----------------------------------------------------------------------------
# rxd_1v2.toml : sign-off configuration of release 1.2
# ----------------------------------------------------------------------------

include = ["signoff/rxd.limits.toml", "signoff/rxd.common.toml"]
design  = "build/release_src/design.json"

# The changed RTL, its synthesis, and the base layout with the patch
[files]
synth = "build/release_src/synth/rxd.v"
def   = "build/flow/release/rxd.def"
gds   = "build/flow/release/rxd.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Every cell of the base keeps its master and place, fill included, and
# the clock tree, ports and outline stand. Only nets and wires change.
[frozen]
start = "build/flow/final/rxd.def"
keep  = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "base_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0
