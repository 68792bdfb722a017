# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair and legal placement
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage $::env(FLOORPLAN)

# First placement, then chains by location, then placement again with them.
# The second pass also spreads cells where the global router's estimate
# overflows, which was the middle of the spine in the message unit.
global_placement -density $place_density -skip_io
scan_stitch
global_placement -incremental -density $place_density -timing_driven -routability_driven \
    -routability_target_rc_metric $place_route_target

estimate_parasitics -placement
buffer_ports
keep_port_buffers

# Case analysis holds scan_en constant in both modes, and repair skips a
# constant net, which left its 24,000 enable pins over the slew limit. It
# is lifted while the design rules are repaired.
unset_case_analysis [get_ports $scan_enable]
repair_design -max_wire_length $max_wire_length_um
set_case_analysis 0 [get_ports $scan_enable]
repair_tie_fanout -separation 5 [join [lrange $tie_cells 2 3] /]
repair_tie_fanout -separation 5 [join [lrange $tie_cells 0 1] /]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin_ps
detailed_placement
check_placement

hook place
estimate_parasitics -placement
report_stage place
write_stage place
