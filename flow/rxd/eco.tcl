# ----------------------------------------------------------------------------
# eco.tcl : engineering changes on the routed rxd
# ----------------------------------------------------------------------------

# Hold on extracted wires
# Estimates before the route put the tree far from its routed arrival, so
# hold is mended here, on the extracted parasitics of both corners. The
# SRAM write-data pins are the usual ends.
eco_round {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0
}
