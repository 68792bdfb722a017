# ----------------------------------------------------------------------------
# check_correlation.tcl : estimated against extracted wire delay and WNS
# ----------------------------------------------------------------------------

# Run twice by the layout tool (make correlation). The estimate step
# (CORRELATION_STEP=estimate) loads GLOBAL_ROUTE and writes the estimate of
# every net. The compare step loads ROUTED, extracts it and judges, with
# GRT_FIGURES and SIGNOFF_REPORT for the WNS.

source flow/lib/common.tcl
source scripts/net_wires.tcl

set share_goal     0.90
set delay_band     0.15
set length_floor   50.0
set wns_band_ps    25.0

set estimates_file $stage_dir/estimates.tsv
set fitted_layers  {M2 M3 M4 M5 M6 M7}

# Sorted pin names, driver and loads of a timing net
proc net_pins {net} {
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { set driver $port } else { lappend loads $port }
    }
    return [list $driver $loads]
}

# Worst step from the driver to any load, rise to rise and fall to fall
proc wire_delay {driver loads} {
    set delay ""
    foreach edge {rise fall} {
        set start [get_property $driver arrival_max_$edge]
        if {![string is double -strict $start] || abs($start) > 1e9} continue
        foreach load $loads {
            set end [get_property $load arrival_max_$edge]
            if {![string is double -strict $end] || abs($end) > 1e9} continue
            set step [expr {$end - $start}]
            if {$delay eq "" || $step > $delay} { set delay $step }
        }
    }
    return $delay
}

proc pin_names {driver loads} {
    return [lsort [lmap pin [concat [list $driver] $loads] { get_full_name $pin }]]
}

# Total wire resistance (ohm) and capacitance (fF) of a timing net
proc wire_rc {net} {
    return [list [format %.2f [rsz::sum_parasitic_network_resist $net]] \
        [format %.3f [expr {1e15 * [$net wire_capacitance [sta::cmd_scene] max]}]]]
}

# Count and coordinate sum of a net's guides, to tell one route's guides
# from another's
proc guide_key {db_net} {
    set count 0
    set sum 0
    foreach guide [$db_net getGuides] {
        set box [$guide getBox]
        incr count
        incr sum [expr {[$box xMin] + [$box yMin] + [$box xMax] + [$box yMax] + [[$guide getLayer] getNumber]}]
    }
    return $count:$sum
}

set failed 0
proc result {item ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failed }
}

# ----------------------------------------------------------------------------
# Estimate on the route's own guides
# ----------------------------------------------------------------------------

if {$::env(CORRELATION_STEP) eq "estimate"} {
    file delete $estimates_file
    load_stage $::env(GLOBAL_ROUTE)
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # The route stage's own global route, which it saves as the guides
    # that the detailed router follows
    set_route_adjustments
    global_route -allow_congestion

    # Trial values apply after the route, because the router weighs layers
    # by their resistance and would otherwise lay other guides.
    if {[info exists ::env(WIRE_VALUES)] && $::env(WIRE_VALUES) ne ""} {
        source $::env(WIRE_VALUES)
    }
    estimate_parasitics -global_routing

    set channel [open $estimates_file.new w]
    puts $channel "net\tguides\tr_ohm\tc_ff\testimated_ps\tpins"
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
        set net [sta::db_net_to_sta $db_net]
        lassign [net_pins $net] driver loads
        if {$driver eq "" || ![llength $loads]} continue
        set delay [wire_delay $driver $loads]
        puts $channel [join [list [$db_net getName] [guide_key $db_net] {*}[wire_rc $net] \
            [expr {$delay eq "" ? "-" : [format %.3f $delay]}] [pin_names $driver $loads]] \t]
    }
    close $channel
    file rename -force $estimates_file.new $estimates_file
    exit 0
}

# ----------------------------------------------------------------------------
# Extracted wire delay per net, against the estimate
# ----------------------------------------------------------------------------

set estimates {}
if {[file readable $estimates_file]} {
    set channel [open $estimates_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set estimates [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
}

load_stage $::env(ROUTED)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets over the floor by their routed wire, matched by name and pins with
# the estimate. A net whose guides differ from those estimated on was not
# routed on them, and is counted apart.
set nets {}
set unmatched 0
set changed   0
set reguided  0
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$db_net getWire]
    if {$wire eq "NULL" || [$wire getLength] / double($dbu) < $length_floor} continue
    set name [$db_net getName]
    if {![dict exists $estimates $name]} {
        incr unmatched
        continue
    }
    set estimate [dict get $estimates $name]
    set net [sta::db_net_to_sta $db_net]
    lassign [net_pins $net] driver loads
    if {$driver eq "" || [pin_names $driver $loads] ne [lindex $estimate end]} {
        incr changed
        continue
    }
    if {[guide_key $db_net] ne [lindex $estimate 0]} {
        incr reguided
        continue
    }
    lappend nets [list $name $net $driver $loads [lrange $estimate 1 3] \
        [guided_lengths $db_net $fitted_layers] [routed_wire $db_net]]
}

extract_for_timing

set counted 0
set within  0
set unknown 0
set channel [open $stage_dir/correlation.tsv w]
puts $channel [join [concat net estimated_ps extracted_ps fanout guided_um routed_um off_layer_um \
    estimated_r_ohm extracted_r_ohm estimated_c_ff extracted_c_ff \
    [lmap layer $fitted_layers { string cat guided_$layer }] [lmap layer $fitted_layers { string cat routed_$layer }]] \t]
foreach entry $nets {
    lassign $entry name net driver loads estimate guided_layers routed
    lassign $estimate estimated_r estimated_c estimated
    set extracted [wire_delay $driver $loads]
    set extracted_rc [wire_rc $net]
    if {![string is double -strict $estimated] || $extracted eq ""} {
        incr unknown
        continue
    }
    incr counted
    if {abs($estimated - $extracted) <= $delay_band * abs($extracted)} { incr within }

    # Wire that the detailed route laid on other layers than its guides
    set guided 0.0
    set routed_total 0.0
    set moved 0.0
    set routed_layers {}
    foreach layer $fitted_layers length $guided_layers {
        set drawn [expr {[dict exists $routed $layer] ? [dict get $routed $layer] : 0.0}]
        lappend routed_layers $drawn
        set guided [expr {$guided + $length}]
        set routed_total [expr {$routed_total + $drawn}]
        set moved [expr {$moved + abs($drawn - $length)}]
    }
    puts $channel [join [concat $name [format %.3f $estimated] [format %.3f $extracted] [llength $loads] \
        [format %.2f $guided] [format %.2f $routed_total] [format %.2f [expr {$moved / 2}]] \
        $estimated_r [lindex $extracted_rc 0] $estimated_c [lindex $extracted_rc 1] \
        [lmap length [concat $guided_layers $routed_layers] { format %.2f $length }]] \t]
}
close $channel

if {!$counted} {
    result wire_delay 0 "cannot compute: no net over $length_floor um with both delays ($unmatched without an estimate)"
} else {
    set share [expr {double($within) / $counted}]
    result wire_delay [expr {$share >= $share_goal}] \
        [format "%.1f%% of %d nets over %.0f um within %.0f%% of extracted (at least %.0f%%); %d untimed, %d without an estimate, %d with changed pins" \
            [expr {100 * $share}] $counted $length_floor [expr {100 * $delay_band}] [expr {100 * $share_goal}] \
            $unknown $unmatched $changed]
}
result guides [expr {$reguided == 0 && [dict size $estimates] > 0}] \
    "$reguided nets over $length_floor um routed on other guides than those estimated on"

# ----------------------------------------------------------------------------
# WNS at global route against sign-off
# ----------------------------------------------------------------------------

set grt_wns ""
if {[file readable $::env(GRT_FIGURES)]} {
    set channel [open $::env(GRT_FIGURES)]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "wns_ps"} { set grt_wns [lindex $line 1] }
    }
    close $channel
}

# The layout tool's Tcl finds no JSON package, so Python reads the report.
set signoff_wns ""
if {[file readable $::env(SIGNOFF_REPORT)]} {
    catch {
        set slack [exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["figures"]["setup_slack_ns"])} \
            $::env(SIGNOFF_REPORT)]
        set signoff_wns [expr {1000.0 * $slack}]
    }
}

if {![string is double -strict $grt_wns] || ![string is double -strict $signoff_wns]} {
    result wns 0 "cannot compute: global route '$grt_wns' ps, sign-off '$signoff_wns' ps"
} else {
    set gap [expr {abs($grt_wns - $signoff_wns)}]
    result wns [expr {$gap <= $wns_band_ps}] \
        [format "global route %+.1f ps (%s), sign-off %+.1f ps (%s), %.1f ps apart (at most %.0f)" \
            $grt_wns $::env(GRT_FIGURES) $signoff_wns $::env(SIGNOFF_REPORT) $gap $wns_band_ps]
}

puts "$failed failed"
exit [expr {$failed ? 1 : 0}]
