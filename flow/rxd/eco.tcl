# ----------------------------------------------------------------------------
# eco.tcl : engineering changes on the routed rxd
# ----------------------------------------------------------------------------

# Hold on extracted wires
# Hold is mended once more on the extracted parasitics of both corners,
# because the route and fill move loads after the last estimate. The SRAM
# write-data pins, which need about 50 ps, are the usual ends.
eco_round {
    repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0
}
