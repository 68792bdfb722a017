# ----------------------------------------------------------------------------
# cts.tcl : clock tree, port budgets and timing repair
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
load_stage $::env(PLACE)
source flow/$block_name/clock.tcl

# The port or gate that drives a clock net, above any buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return [$driver getName] }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# SRAM clock pins off the clock
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $clock_macro_pins]
    dict set macro_clocks $iterm [clock_root [$iterm getNet]]
    $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew_ps -sink_clustering_enable

# Leaf nets of the tree by root, each with its driver's place
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
    }
    if {!$sinks || $driver eq "" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    lassign [$driver getAvgXY] found x y
    dict lappend leaves [clock_root $net] [list $net $x $y]
}

# Each SRAM clock pin joins the nearest leaf of its own clock
dict for {iterm root} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}
hook clock_tree
detailed_placement

# Port budgets count from the tree's mean arrival from here on
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin_ps
repair_timing -hold -hold_margin $cts_hold_margin_ps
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
