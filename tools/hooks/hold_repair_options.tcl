# ----------------------------------------------------------------------------
# hold_repair_options.tcl : laypnr hold repair options
# ----------------------------------------------------------------------------

# Without it, laypnr also pads ends that already meet the margin.
lappend ::hold_repair_options -hold_missed_only
