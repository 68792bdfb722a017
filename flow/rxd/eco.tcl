# ----------------------------------------------------------------------------
# eco.tcl : engineering changes on the routed rxd
# ----------------------------------------------------------------------------

# Setup and hold on extracted wires. Hold is mended here alone, and every
# round is timed on the extraction that sign-off reads: the first on the
# route's, each later one on the layout that the round before it left. The
# new cells' wires are estimated until they are routed, so further rounds
# mend the ends that then miss, up to eco_hold_rounds in all.
set hold_repair_options {}
hook hold_repair_options
eco_round {
    repair_timing -setup -setup_margin $eco_setup_margin_ps
    set_dont_use $hold_barred
    repair_timing -hold -hold_margin $eco_hold_margin_ps {*}$hold_repair_options
    unset_dont_use $hold_barred
}
while {$eco_round < $eco_hold_rounds && [sta::worst_slack -min] < $eco_hold_margin_ps} {
    puts "ECO round [expr {$eco_round + 1}]: worst hold [format %.2f [sta::worst_slack -min]] ps on sign-off's extraction"
    eco_round {
        set_dont_use $hold_barred
        repair_timing -hold -hold_margin $eco_hold_margin_ps {*}$hold_repair_options
        unset_dont_use $hold_barred
    }
}
puts "ECO: $eco_round rounds, worst hold [format %.2f [sta::worst_slack -min]] ps, worst setup [format %.2f [sta::worst_slack -max]] ps on sign-off's extraction"
