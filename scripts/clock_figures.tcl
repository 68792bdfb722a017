# ----------------------------------------------------------------------------
# clock_figures.tcl : clock insertion delay and skew of a routed layout
# ----------------------------------------------------------------------------

# Run by the layout tool (make clock-figures) once for each corner, with
# ROUTED (a database or DEF), CORNER (slow or fast), CLOCK_SDC and
# STAGE_DIR. Parasitics come from SIGNOFF_DIR (a sign-off run's folder),
# else from SPEF, else from an extraction in this session.

set started [clock milliseconds]
source flow/lib/common.tcl

set failed 0
proc fail {reason} {
    puts "FAIL clock-figures: $reason"
    incr ::failed
}

proc finish {} {
    puts [format "session %s: %.1f s" $::corner [expr {([clock milliseconds] - $::started) / 1000.0}]]
    exit [expr {$::failed ? 1 : 0}]
}

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner       [setting CORNER]
set routed       [setting ROUTED]
set clock_sdc    [setting CLOCK_SDC]
set signoff_dir  [setting SIGNOFF_DIR]
set spef_file    [setting SPEF]

set corner_libs  [dict create slow $slow_libs fast $fast_libs]
set signoff_tags [dict create slow SS fast FF]

if {![dict exists $corner_libs $corner]} {
    fail "corner '$corner' is neither slow nor fast"
    finish
}
foreach {what file} [list layout $routed constraints $clock_sdc] {
    if {![file readable $file]} { fail "no $what '$file'" }
}

# A sign-off run keeps one SPEF per corner and the layout it extracted.
if {$signoff_dir ne ""} {
    set spef_file [file join $signoff_dir parasitics [dict get $signoff_tags $corner].spef]
    set signoff_def [file join $signoff_dir layout final.def]
    if {![file readable $signoff_def]} { fail "no layout of the sign-off run '$signoff_def'" }
    set parasitics_source "sign-off run $signoff_dir, [file tail $spef_file]"
} elseif {$spef_file ne ""} {
    set parasitics_source $spef_file
} else {
    set parasitics_source "extracted in this session with [file tail $kit_dir]/rcx_patterns.rules"
}
if {$spef_file ne "" && (![file isfile $spef_file] || ![file readable $spef_file])} {
    fail "no SPEF '$spef_file'"
}
if {$failed} finish

# ----------------------------------------------------------------------------
# One corner, routed database, constraints
# ----------------------------------------------------------------------------

# Only this corner's libraries are read, because with both corners in one
# session a generated clock takes the slow corner's latency at the fast one.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
if {[file extension $routed] eq ".def"} {
    read_def $routed
} else {
    read_db $routed
}
read_constraints

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $clock_sdc
set_propagated_clock [all_clocks]

# Times below are printed in ps.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    fail "the time unit of the libraries is not 1 ps"
    finish
}

# ----------------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------------

set clocks {}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { lappend clocks [get_name $clock] }
}
if {![llength $clocks]} {
    fail "no clock in $clock_sdc"
    finish
}

# Clock pins by clock and class
array set sink_pins {}
set clocked {}
foreach clock $clocks {
    foreach class {registers srams gates} { set sink_pins($clock,$class) {} }
    if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
        fail "$clock triggers registers on its falling edge, which are not measured"
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            lappend sink_pins($clock,srams) $pin
        } else {
            lappend sink_pins($clock,registers) $pin
        }
        dict set clocked [get_full_name $pin] 1
    }
}

# Clock gates are found by cell, since they are not registers.
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    set pins [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
    set names {}
    if {[llength $pins] == 1} { set names [lmap clock [get_property $pins clocks] { get_name $clock }] }
    if {[llength $names] != 1 || [lindex $names 0] ni $clocks} {
        fail "clock gate [get_full_name $gate] has clocks '$names' on [llength $pins] clock pins"
        continue
    }
    lappend sink_pins([lindex $names 0],gates) $pins
}

# Every register and SRAM clock pin must belong to a clock.
set unclocked [lmap pin [all_registers -clock_pins] {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    get_full_name $pin
}]
if {[llength $unclocked]} {
    fail "[llength $unclocked] register or SRAM clock pins have no clock, first [lindex $unclocked 0]"
}

foreach clock $clocks {
    set count 0
    foreach class {registers srams gates} { incr count [llength $sink_pins($clock,$class)] }
    if {!$count} {
        fail "$clock has no sinks"
    } elseif {![llength $sink_pins($clock,registers)]} {
        fail "$clock has no registers"
    }
}
if {$failed} finish

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Ports with an input or output delay, by clock, as the timer holds them
write_sdc $stage_dir/constraints.sdc
set channel [open $stage_dir/constraints.sdc]
set timed_ports {}
foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} \
            $line -> direction clock ports]} continue
    foreach port $ports { dict set timed_ports $clock $direction $port 1 }
}
close $channel

proc plain {name} { string map {\\ {}} $name }

# Registers reached from the nets through combinational cells only, forward
# to register inputs or backward to register outputs
proc reached_registers {nets forward} {
    set reached {}
    set seen {}
    foreach net $nets { dict set seen $net 1 }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                dict set reached [plain [$inst getName]] 1
                continue
            }
            foreach next [$inst getITerms] {
                if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
                set next_net [$next getNet]
                if {$next_net eq "NULL" || [dict exists $seen $next_net]} continue
                dict set seen $next_net 1
                lappend nets $next_net
            }
        }
    }
    return $reached
}

set block [ord::get_db_block]
set port_nets [dict create input {} output {}]
dict for {clock directions} $timed_ports {
    dict for {direction ports} $directions {
        foreach port [dict keys $ports] {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "port $port of the constraints is not in the layout"
                continue
            }
            dict lappend port_nets $direction [$bterm getNet]
        }
    }
}
set on_port_paths [dict merge \
    [reached_registers [dict get $port_nets input] 1] \
    [reached_registers [dict get $port_nets output] 0]]

foreach clock $clocks {
    set ports {}
    foreach pin $sink_pins($clock,registers) {
        if {[dict exists $on_port_paths [plain [get_full_name [$pin instance]]]]} { lappend ports $pin }
    }
    set sink_pins($clock,ports) $ports
    if {[dict exists $timed_ports $clock] && ![llength $ports]} {
        fail "$clock has timed ports but no register on a port path"
    }
}
if {$failed} finish

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A sign-off run's SPEF serves only the layout that it extracted, which is
# compared by instance, cell and place, and by the count of nets. A layout
# routed again on the same placement would pass this comparison.
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
proc layout_difference {def_file} {
    set placed {}
    set signal_nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set placed [plain [$inst getName]] \
            [list [[$inst getMaster] getName] $x $y [dict get $::def_orients [$inst getOrient]]]
    }
    foreach net [[ord::get_db_block] getNets] { if {![$net isSpecial]} { incr signal_nets } }

    set channel [open $def_file]
    set listed 0
    set moved 0
    set first ""
    set entry ""
    set in_components 0
    set def_nets ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
        if {[regexp {^END COMPONENTS} $line]} { set in_components 0; continue }
        if {[regexp {^NETS (\d+) ;} $line -> def_nets]} break
        if {!$in_components} continue
        append entry " $line"
        if {![string match *\;* $line]} continue
        if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> name master x y orient]} {
            incr listed
            set name [plain $name]
            if {![dict exists $placed $name] || [dict get $placed $name] ne [list $master $x $y $orient]} {
                incr moved
                if {$first eq ""} { set first $name }
            }
        }
        set entry ""
    }
    close $channel

    if {$listed != [dict size $placed]} { return "$listed placed instances against [dict size $placed] in the layout" }
    if {$moved} { return "$moved instances differ in cell or place, first $first" }
    if {$def_nets != $signal_nets} { return "$def_nets nets against $signal_nets in the layout" }
    return ""
}

if {$signoff_dir ne ""} {
    set difference [layout_difference $signoff_def]
    if {$difference ne ""} {
        fail "the sign-off run extracted another layout than $routed: $difference"
        finish
    }
}

if {$spef_file ne ""} {
    if {[catch {read_spef $spef_file} message]} {
        fail "SPEF '$spef_file' not read: $message"
        finish
    }
} else {
    extract_for_timing
}
puts "parasitics $corner: $parasitics_source"

# Drivers left without parasitics are allowed only on nets with no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set partial ""
set loaded {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated} $line]} { set section whole; continue }
    if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} { set section part; continue }
    set name [string trim $line]
    if {$section ne "whole" || $name eq ""} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {![string is integer -strict $partial]} {
    fail "report_parasitic_annotation gave no count of partly annotated drivers"
} elseif {$partial > 0 || [llength $loaded]} {
    fail "parasitics miss [llength $loaded] loaded drivers and cover $partial in part, first [lindex $loaded 0]"
}
if {$failed} finish

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The early and late rising-edge arrival at each pin. Midway between them
# the symmetric derates cancel, so the figures use that midpoint.
proc arrivals {clock pins} {
    set found {}
    set missing {}
    foreach pin $pins {
        set names [lmap other [get_property $pin clocks] { get_name $other }]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$names ne [list $clock] || ![string is double -strict $early] || ![string is double -strict $late]
                || abs($early) > 1e9 || abs($late) > 1e9} {
            lappend missing [get_full_name $pin]
            continue
        }
        lappend found [list [get_full_name [$pin instance]] $early $late [expr {($early + $late) / 2.0}]]
    }
    if {[llength $missing]} {
        fail "$clock: [llength $missing] sinks have no propagated arrival of $clock alone, first [lindex $missing 0]"
    }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }

set rows {}
foreach clock $clocks {
    set measured {}
    foreach class {registers srams gates ports} {
        dict set measured $class [arrivals $clock $sink_pins($clock,$class)]
    }
    dict set measured all [concat {*}[lmap class {registers srams gates} { dict get $measured $class }]]

    set all_mid [lmap sink [dict get $measured all] { lindex $sink 3 }]
    if {[tcl::mathfunc::max {*}$all_mid] <= 0.0} {
        fail "$clock has no propagated arrival, every sink at [tcl::mathfunc::max {*}$all_mid] ps"
    }
    set register_mean [mean [lmap sink [dict get $measured registers] { lindex $sink 3 }]]

    foreach class {all registers srams gates ports} {
        set found [dict get $measured $class]
        set row [list $clock $corner $class [llength $found]]
        if {![llength $found]} {
            lappend rows [concat $row {- - - - - - - -} [list $parasitics_source]]
            continue
        }
        set mid [lmap sink $found { lindex $sink 3 }]
        set low [tcl::mathfunc::min {*}$mid]
        set high [tcl::mathfunc::max {*}$mid]
        lappend row [format %.1f $low] [format %.1f [mean $mid]] [format %.1f $high] [format %.1f [expr {$high - $low}]] \
            [format %.1f [tcl::mathfunc::min {*}[lmap sink $found { lindex $sink 1 }]]] \
            [format %.1f [tcl::mathfunc::max {*}[lmap sink $found { lindex $sink 2 }]]]

        # Port registers: the largest distance from the mean of all registers
        if {$class eq "ports"} {
            set worst [lindex [lsort -real -decreasing -index 0 \
                [lmap sink $found { list [expr {abs([lindex $sink 3] - $register_mean)}] [lindex $sink 0] }]] 0]
            lappend row [format %.1f [lindex $worst 0]] [lindex $worst 1]
        } else {
            lappend row - -
        }
        lappend rows [concat $row [list $parasitics_source]]
    }
}
if {$failed} finish

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set columns {clock corner class sinks min_ps mean_ps max_ps skew_ps early_min_ps late_max_ps
             port_offset_ps worst_port_register parasitics}
set channel [open $stage_dir/figures.tsv w]
puts $channel [join $columns \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel

foreach row $rows { puts [join [lrange $row 0 11] "  "] }
finish
