# ----------------------------------------------------------------------------
# fit_rc.tcl : routed wire and extracted totals of every net
# ----------------------------------------------------------------------------

# Run by the layout tool, with ROUTED set to a routed database and
# STAGE_DIR to the folder for the fit. With SPEF set, the extracted totals
# are read from that file, such as the one that flow/lib/extract.tcl writes
# as sign-off extracts; else the layout tool extracts. Writes nets.tsv,
# which scripts/fit_rc.py fits.

source flow/lib/common.tcl
source scripts/net_wires.tcl
load_stage $::env(ROUTED)
set_propagated_clock [all_clocks]
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_parasitics $::env(SPEF)
} else {
    extract_for_timing
}

set metals {M1 M2 M3 M4 M5 M6 M7}
set cuts   {V1 V2 V3 V4 V5 V6}
set scene  [sta::cmd_scene]

set channel [open $stage_dir/nets.tsv w]
puts $channel [join [concat net type pins $metals $cuts r_ohm c_ff] \t]
foreach db_net [[ord::get_db_block] getNets] {
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    if {[$db_net getWire] eq "NULL"} continue
    set wire [routed_wire $db_net]
    set row [list [$db_net getName] $type [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]]
    foreach name [concat $metals $cuts] {
        lappend row [format %.3f [expr {[dict exists $wire $name] ? [dict get $wire $name] : 0}]]
    }

    # Ohms and farads of the extracted network
    set net [sta::db_net_to_sta $db_net]
    lappend row [format %.3f [rsz::sum_parasitic_network_resist $net]] \
        [format %.4f [expr {1e15 * [$net wire_capacitance $scene max]}]]
    puts $channel [join $row \t]
}
close $channel
