# ----------------------------------------------------------------------------
# eco.tcl : engineering changes on the routed rxd
# ----------------------------------------------------------------------------

# Setup and hold on extracted wires
# The route can lengthen an SRAM read-data wire well past its global-route
# estimate, so setup is mended once more on the extracted wires. Hold keeps
# its margin from global route, and here only ends that miss are mended.
eco_round {
    repair_timing -setup -setup_margin $eco_setup_margin_ps
    repair_timing -hold -hold_margin $eco_hold_margin_ps
}
