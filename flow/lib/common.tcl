# ----------------------------------------------------------------------------
# common.tcl : design loading and reports shared by every stage
# ----------------------------------------------------------------------------

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl

set_thread_count $threads
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

# Hook scripts that a tool needs of its own, kept with the tool's files
proc hook {name} {
    if {![info exists ::env(HOOKS)]} return
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# Both corners, so that every repair sees setup at SS and hold at FF
proc read_kit {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# Kit values for vias and M1, then the layer values fitted to sign-off's
# extraction
proc set_wire_values {} {
    source $::kit_dir/setRC.tcl
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
    set_wire_rc -clock  -resistance [lindex $::clock_wire_rc 0]  -capacitance [lindex $::clock_wire_rc 1]
}

# Tracks that global routing leaves to the detailed router, by layer
proc set_route_adjustments {} {
    foreach {layer share} $::route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

# Constraints, wire values and barred cells, after each load
proc read_constraints {} {
    read_sdc constraints/func.sdc
    set_wire_values
    set_dont_use $::layout_dont_use
    hook constraints
}

# Timing reads an extraction only through a SPEF, which each corner takes
# on its own
proc read_parasitics {file} {
    foreach corner {slow fast} { read_spef -corner $corner $file }
}

proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $::stage_dir/$::block_name.spef
    read_parasitics $::stage_dir/$::block_name.spef
}

proc load_stage {from} {
    read_kit
    read_db $from
    read_constraints
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Each port's own buffer stays at its pin. The net between port and buffer
# is kept from every later repair, which may then size that buffer but can
# neither remove it nor put another buffer ahead of it. A repair at global
# route that replaced an input buffer by one 90 um inside the core left the
# port to drive that wire, whose delay the block's views and sign-off
# model apart. Ports that drive or load more than the one buffer, such as
# the clocks and the scan enable, are left free.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} continue
        set master [[[lindex $iterms 0] getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        $net setDoNotTouch 1
        incr kept
    }
    puts "keep_port_buffers: $kept port nets kept"
}

proc std_cell_area {} {
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Figures that every stage reports, one per line in figures.txt
proc report_stage {name} {
    set reports $::stage_dir/reports
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt

    # The scan enable is constant under case analysis, which hides its slew
    unset_case_analysis [get_ports $::scan_enable]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
    set_case_analysis 0 [get_ports $::scan_enable]
    report_design_area > $reports/area.rpt

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }

    set lines [list \
        "stage          $name" \
        "wns_ps         [format %.1f [sta::worst_slack -max]]" \
        "tns_ps         [format %.1f [sta::total_negative_slack -max]]" \
        "hold_wns_ps    [format %.1f [sta::worst_slack -min]]" \
        "cells          $cells" \
        "cell_area_um2  [format %.1f [std_cell_area]]" \
        "core_area_um2  [format %.1f $core_area]" \
        "utilisation    [format %.3f [expr {$used / $core_area}]]" \
        "slvt_pct       [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"]
    set channel [open $reports/figures.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc write_stage {name} {
    write_db  $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
