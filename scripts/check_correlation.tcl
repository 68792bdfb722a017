# ----------------------------------------------------------------------------
# check_correlation.tcl : estimated against extracted wire delay and WNS
# ----------------------------------------------------------------------------

# Run by the layout tool (make correlation), with ROUTED (a routed
# database), GRT_FIGURES (figures.txt of the global-route stage),
# SIGNOFF_REPORT (report.json of a sign-off run with slack) and STAGE_DIR.

source flow/lib/common.tcl

set share_goal     0.90
set delay_band     0.15
set length_floor   50.0
set wns_band_ps    25.0

set failed 0
proc result {item ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failed }
}

# ----------------------------------------------------------------------------
# Wire delay per net
# ----------------------------------------------------------------------------

load_stage $::env(ROUTED)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nets over the floor by their routed wire, each with driver and loads
set nets {}
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$db_net getWire]
    if {$wire eq "NULL"} continue
    if {[$wire getLength] / double($dbu) < $length_floor} continue
    set net [sta::db_net_to_sta $db_net]
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { set driver $port } else { lappend loads $port }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lappend nets [list [$db_net getName] $driver $loads]
}

# Worst step from the driver to any load, rise to rise and fall to fall
proc wire_delays {nets} {
    set delays {}
    foreach entry $nets {
        lassign $entry name driver loads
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
        lappend delays $delay
    }
    return $delays
}

set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
set estimated [wire_delays $nets]

extract_for_timing
set extracted [wire_delays $nets]

set counted 0
set within  0
set unknown 0
set channel [open $stage_dir/correlation.tsv w]
puts $channel "net\testimated_ps\textracted_ps"
foreach entry $nets estimate $estimated extract $extracted {
    if {$estimate eq "" || $extract eq ""} {
        incr unknown
        continue
    }
    incr counted
    puts $channel "[lindex $entry 0]\t[format %.2f $estimate]\t[format %.2f $extract]"
    if {abs($estimate - $extract) <= $delay_band * abs($extract)} { incr within }
}
close $channel

if {!$counted} {
    result wire_delay 0 "cannot compute: no timed net over $length_floor um"
} else {
    set share [expr {double($within) / $counted}]
    result wire_delay [expr {$share >= $share_goal}] \
        [format "%.1f%% of %d nets over %.0f um within %.0f%% of extracted (at least %.0f%%); %d nets untimed" \
            [expr {100 * $share}] $counted $length_floor [expr {100 * $delay_band}] [expr {100 * $share_goal}] $unknown]
}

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

set signoff_wns ""
if {[file readable $::env(SIGNOFF_REPORT)]} {
    package require json
    set channel [open $::env(SIGNOFF_REPORT)]
    set report [json::json2dict [read $channel]]
    close $channel
    if {[dict exists $report figures setup_slack_ns]} {
        set signoff_wns [expr {1000.0 * [dict get $report figures setup_slack_ns]}]
    }
}

if {![string is double -strict $grt_wns] || ![string is double -strict $signoff_wns]} {
    result wns 0 "cannot compute: global route '$grt_wns' ps, sign-off '$signoff_wns' ps"
} else {
    set gap [expr {abs($grt_wns - $signoff_wns)}]
    result wns [expr {$gap <= $wns_band_ps}] \
        [format "global route %+.1f ps, sign-off %+.1f ps, %.1f ps apart (at most %.0f)" $grt_wns $signoff_wns $gap $wns_band_ps]
}

puts "$failed failed"
exit [expr {$failed ? 1 : 0}]
