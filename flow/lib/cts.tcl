# ----------------------------------------------------------------------------
# cts.tcl : clock tree, port budgets and timing repair
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage $::env(PLACE)
source flow/$block_name/clock.tcl

# Planned leads and lags are set as pin latencies, which the tree builder
# builds as skew, and are taken off once the tree stands.
foreach {pins latency} $clock_pin_latencies { set_clock_latency $latency $pins }
set clock_tree_options {}
hook clock_tree_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew_ps {*}$clock_tree_options
foreach {pins latency} $clock_pin_latencies { unset_clock_latency $pins }
hook clock_tree
detailed_placement

# Port budgets count from the tree's mean arrival from here on
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Chains again, leaf by leaf, and the new links' wire length
estimate_parasitics -placement
scan_restitch
unset_case_analysis [get_ports $scan_enable]
repair_design -max_wire_length $max_wire_length_um
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement

# Setup only; hold is mended in the ECO on the routed layout
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin_ps

# Scan enable, with its case lifted, as at global route
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $scan_enable_slew_margin_pct -cap_margin $scan_enable_slew_margin_pct
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement

hook cts
estimate_parasitics -placement
report_clock_skew > $stage_dir/reports/skew.rpt
report_stage cts
write_stage cts

# Every endpoint's slack, for the margin check against sign-off
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end > $stage_dir/reports/endpoints_setup.rpt
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end > $stage_dir/reports/endpoints_hold.rpt
