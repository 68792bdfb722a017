# ----------------------------------------------------------------------------
# clock_tree_options.tcl : laypnr tree options
# ----------------------------------------------------------------------------

# laypnr builds the latencies set on clock pins as skew only when asked to.
lappend ::clock_tree_options -latency_as_skew
