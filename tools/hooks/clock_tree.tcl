# ----------------------------------------------------------------------------
# clock_tree.tcl : laypnr tree repair after the SRAMs join
# ----------------------------------------------------------------------------

# The SRAM clock pins join leaf nets after the tree is built, which leaves
# them late. The layout tool's own tree repair evens that out.
estimate_parasitics -placement
repair_clock_tree -max_skew $::clock_max_skew_ps
