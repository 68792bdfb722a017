# ----------------------------------------------------------------------------
# eco.tcl : changes on the routed, extracted database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
load_stage $::env(ROUTE)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The repair reads the routed layout as sign-off extracts it
read_parasitics $::env(ROUTE_SPEF)
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/reports/hold_before.rpt
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/reports/setup_before.rpt

# Net of every instance pin, to find the nets that an edit touched
proc pin_map {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set place [$inst getLocation]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            dict lappend pins [$net getName] [list [$inst getName] [[$iterm getMTerm] getName] $place]
        }
    }
    return $pins
}

# The block's edits, round by round
set eco_round 0
proc eco_round {edits} {
    incr ::eco_round
    set block [ord::get_db_block]
    remove_fillers

    # The routed wires stand, so the global route is made again for the
    # incremental route that follows
    set_route_adjustments
    global_route -allow_congestion
    global_route -start_incremental

    set before [pin_map]
    set old_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend old_cells $inst
        }
    }
    uplevel #0 $edits
    detailed_placement
    foreach inst $old_cells { $inst setPlacementStatus PLACED }

    # Wires of each net whose pins changed or moved are routed anew
    set after [pin_map]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [lsort $pins] eq [lsort [dict get $before $name]]} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "ECO round $::eco_round: $touched nets rerouted"

    # A round that changed nothing keeps its wires and parasitics
    if {!$touched} {
        global_route -end_incremental -allow_congestion
        filler_placement $::fill_cells
        global_connect
        return
    }

    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::stage_dir/reports/drc_$::eco_round.rpt \
        -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] \
        -droute_end_iter 64
    filler_placement $::fill_cells
    global_connect
    signoff_extract
}

# Each round after the first is timed, like the first, on the extraction
# that sign-off reads: the round's layout is written and extracted by
# flow/lib/extract.tcl in a session of its own, and its SPEF read here.
proc signoff_extract {} {
    set def  $::stage_dir/round_$::eco_round.def
    set spef $::stage_dir/round_$::eco_round.spef
    write_def $def
    set ::env(DEF)   $def
    set ::env(SPEFS) $spef
    exec openroad -exit flow/lib/extract.tcl >& $::stage_dir/round_$::eco_round.extract.log
    read_parasitics $spef
    file delete $def
}

source flow/$block_name/eco.tcl

hook eco
write_stage eco
report_stage eco
