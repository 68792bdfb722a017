# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitch by location
# ----------------------------------------------------------------------------

# Swap every plain flop for its scan twin, keeping name, place and nets,
# and tie its scan enable to the enable port.
proc scan_swap {} {
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $::scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(DFF\w+)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} continue
        if {![dict exists $::scan_twins $base]} { error "[$inst getName]: $base has no scan twin" }
        set twin [[ord::get_db] findMaster [dict get $::scan_twins $base]_$suffix]

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "Scan: $swapped flops swapped"
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The flop that a flop alone feeds, through single-load buffers and
# inverters, as in a synchroniser; empty if there is none.
proc sole_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} { return "" }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[dict exists $::scan_flops $next]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
        }
        set inputs [lmap iterm [$next getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set output [lmap iterm [$next getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1 || [llength $output] != 1 || [[$next getMaster] isSequential]} { return "" }
        set net [[lindex $output 0] getNet]
    }
    return ""
}

# Chains by clock and location. Runs of flops that feed only each other
# (synchronisers) stay together and in order, so that no chain ends on a
# synchroniser's first stage and no first stage feeds a second flop.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set ::scan_flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::scan_masters} continue
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $::scan_domains $source]} { error "[$inst getName]: clock $source has no chains" }
        dict set ::scan_flops $inst $source
    }

    # Runs of flops, each flop in exactly one
    set next {}
    set has_previous {}
    dict for {inst source} $::scan_flops {
        set successor [sole_successor $inst]
        if {$successor ne "" && $successor ne $inst && ![dict exists $has_previous $successor]
                && [dict get $::scan_flops $successor] eq $source} {
            dict set next $inst $successor
            dict set has_previous $successor 1
        }
    }
    set runs {}
    set placed {}
    foreach pass {heads rest} {
        dict for {inst source} $::scan_flops {
            if {[dict exists $placed $inst] || ($pass eq "heads" && [dict exists $has_previous $inst])} continue
            set run {}
            while {$inst ne "" && ![dict exists $placed $inst]} {
                lappend run $inst
                dict set placed $inst 1
                set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
            }
            lassign [[lindex $run 0] getLocation] x y
            dict lappend runs $source [list $x $y $run]
        }
    }

    set stitched 0
    dict for {source chains} $::scan_domains {
        if {![dict exists $runs $source]} { error "no scan flops on $source" }
        set units [lsort -integer -index 0 [dict get $runs $source]]
        set total [tcl::mathop::+ {*}[lmap unit $units { llength [lindex $unit 2] }]]
        set count [llength $chains]

        # Equal slices by x, each walked up its west half and down its east half
        set index 0
        set taken 0
        foreach chain $chains {
            set goal [expr {round(double($total) * ($index + 1) / $count)}]
            set slice {}
            while {$taken < $goal && [llength $units]} {
                set units [lassign $units unit]
                lappend slice $unit
                incr taken [llength [lindex $unit 2]]
            }
            set middle [expr {[llength $slice] / 2}]
            set up   [lsort -integer -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
            set down [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
            set order {}
            foreach unit [concat $up $down] { lappend order {*}[lindex $unit 2] }
            stitch_chain $chain $order
            incr stitched [llength $order]
            incr index
        }
    }
    puts "Scan: $stitched flops on [llength [concat {*}[dict values $::scan_domains]]] chains"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch_chain {chain order} {
    set block [ord::get_db_block]
    set previous [port_net "$::scan_inputs\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The chain end replaces the tie that held the scan output low
    set bterm [$block findBTerm "$::scan_outputs\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
}
