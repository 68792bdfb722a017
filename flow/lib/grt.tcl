# ----------------------------------------------------------------------------
# grt.tcl : global route and timing repair on its wires
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
load_stage $::env(CTS)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set_route_adjustments
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/reports/setup_before_repair.rpt

# Hold is mended after routing, on sign-off's extraction
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin_ps

# The scan enable is held constant by case analysis, so repair skips its
# tree. The case is lifted while its slew and load are repaired on the
# routed wires, which are longer than the placement's estimate.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $scan_enable_slew_margin_pct -cap_margin $scan_enable_slew_margin_pct
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_repaired.rpt -allow_congestion -verbose
check_placement

hook grt
estimate_parasitics -global_routing
report_stage grt
write_stage grt
