# ----------------------------------------------------------------------------
# grt.tcl : global route and timing repair on its wires
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
load_stage $::env(CTS)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/reports/setup_before_repair.rpt

global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_timing -hold -hold_margin $route_hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repaired.rpt -allow_congestion
check_placement

hook grt
estimate_parasitics -global_routing
report_stage grt
write_stage grt
