# ----------------------------------------------------------------------------
# eco.tcl : engineering changes on the routed rxd
# ----------------------------------------------------------------------------

# Setup and hold on extracted wires
# Hold is mended here alone, on the extraction that sign-off reads. The new
# cells' wires are estimated until they are routed, so a second round
# mends the ends that then miss, on the first round's extraction.
set hold_repair_options {}
hook hold_repair_options
eco_round {
    repair_timing -setup -setup_margin $eco_setup_margin_ps
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin_ps {*}$hold_repair_options
    set_dont_use $hold_cells
}
eco_round {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin_ps {*}$hold_repair_options
    set_dont_use $hold_cells
}
