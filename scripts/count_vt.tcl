# ----------------------------------------------------------------------------
# count_vt.tcl : threshold-voltage mix of a layout's cells
# ----------------------------------------------------------------------------

# tclsh scripts/count_vt.tcl LAYOUT, where LAYOUT is a DEF or a Verilog
# netlist, with BLOCK and FLOW_HOME set as for the flow

source flow/$::env(BLOCK)/setup.tcl

set slvt_share_max 0.25

source scripts/layout_masters.tcl

set layout  [lindex $argv 0]
set masters [layout_masters slvt $layout]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill and decap cells carry no logic and are left out, as macros are.
set counts {LVT 0 RVT 0 SLVT 0}
set unknown {}
dict for {master count} $masters {
    if {$master in $macro_names || $master eq "module"} continue
    if {![dict exists $kit_cells $master]} {
        lappend unknown $master
        continue
    }
    if {[dict get $kit_cells $master] in {{CORE SPACER} {CORE WELLTAP}}} continue
    regexp {_ASAP7_75t_(\w+)$} $master -> tag
    dict for {vt vt_tag} $vt_tags {
        if {$tag eq $vt_tag} { dict incr counts $vt $count }
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set mix [join [lmap {vt count} $counts { format "%s %d" $vt $count }] ", "]
puts "Vt mix of $layout: $mix"

if {[llength $unknown]} {
    puts "FAIL slvt: masters outside the kit in $layout, as [lrange $unknown 0 2]"
    exit 1
}
if {$cells == 0} {
    puts "FAIL slvt: no standard cells in $layout"
    exit 1
}

set slvt  [dict get $counts SLVT]
set share [expr {double($slvt) / $cells}]
set line  [format "%d of %d cells SLVT (%.1f%%, at most %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
    puts "FAIL slvt: $line"
    exit 1
}
puts "PASS slvt: $line"
