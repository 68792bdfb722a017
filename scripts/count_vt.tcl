# ----------------------------------------------------------------------------
# count_vt.tcl : threshold-voltage mix of a layout's cells
# ----------------------------------------------------------------------------

# tclsh scripts/count_vt.tcl LAYOUT, where LAYOUT is a DEF or a Verilog
# netlist, with BLOCK and FLOW_HOME set as for the flow

source flow/$::env(BLOCK)/setup.tcl

set slvt_share_max 0.25

set layout [lindex $argv 0]
if {$layout eq "" || ![file exists $layout]} {
    puts "FAIL slvt: no layout '$layout'"
    exit 1
}

# ----------------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------------

# DEF components, or cell instances of a netlist
set masters {}
set channel [open $layout]
if {[file extension $layout] eq ".def"} {
    set declared -1
    set read 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS (\d+)} $line -> declared]} continue
        if {[regexp {^END COMPONENTS} $line]} break
        if {$declared >= 0 && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            dict incr masters $master
            incr read
        }
    }
    if {$read != $declared} {
        puts "FAIL slvt: read $read components of the $declared that $layout declares"
        exit 1
    }
} else {
    # Net names alone on a line continue a bus of a macro's pins.
    set instance_line {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(}
    set other_line    {^\s*($|//|\.|(endmodule|input|output|inout|wire|assign)\M)}
    set bus_line      {^\s*(\\\S+ |[\w\[\]':]+)\s*[,\})]*;?\s*$}
    set number 0
    set in_header 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^module\s} $line]} { set in_header 1 }
        if {$in_header} {
            if {[string first ");" $line] >= 0} { set in_header 0 }
            continue
        }
        if {[regexp $instance_line $line -> master]} {
            dict incr masters $master
        } elseif {![regexp $other_line $line] && ![regexp $bus_line $line]} {
            puts "FAIL slvt: line $number of $layout not understood: [string range [string trim $line] 0 60]"
            exit 1
        }
    }
}
close $channel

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
