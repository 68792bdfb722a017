# ----------------------------------------------------------------------------
# route.tcl : detailed route, fill and extracted timing
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
load_stage $::env(GRT)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Guides are not kept in the database, so the global route is made again
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -allow_congestion

detailed_route -output_drc $stage_dir/reports/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter 64
filler_placement $fill_cells
global_connect

hook route
write_stage route

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_stage route
