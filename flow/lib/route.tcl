# ----------------------------------------------------------------------------
# route.tcl : detailed route, fill and extracted timing
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
load_stage $::env(GRT)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The global route is made again from the repaired placement. The guides
# that the global-route stage saved after its repair are patched, not
# made anew, and routed from them R12 read -63.5 ps of setup on SRAM
# read-data wires that the fresh route keeps within the ECO's reach.
set_route_adjustments
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/reports/congestion.rpt

detailed_route -output_drc $stage_dir/reports/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter 64
filler_placement $fill_cells
global_connect

hook route
write_stage route
write_verilog -remove_cells [concat $fill_cells $physical_only] $stage_dir/$block_name.v

extract_for_timing
report_stage route

# Figures that CI judges: supply pins, unrouted nets and router markers
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set markers 0
if {[file exists $stage_dir/reports/drc.rpt]} {
    set channel [open $stage_dir/reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set channel [open $stage_dir/reports/figures.txt a]
puts $channel "unconnected_supply_pins $unconnected"
puts $channel "unrouted_nets  $unrouted"
puts $channel "router_markers $markers"
close $channel
puts "unconnected_supply_pins $unconnected\nunrouted_nets  $unrouted\nrouter_markers $markers"
