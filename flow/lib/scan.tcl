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

# Flops of each clock in runs: flops that feed only each other
# (synchronisers) stay together and in order, so that no chain ends on a
# synchroniser's first stage and no first stage feeds a second flop. A run
# starts only at a flop whose name matches heads.
proc scan_runs {{heads *}} {
    set block [ord::get_db_block]
    set ::scan_flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::scan_masters} continue
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $::scan_domains $source]} { error "[$inst getName]: clock $source has no chains" }
        dict set ::scan_flops $inst $source
    }

    set next {}
    set has_previous {}
    dict for {inst source} $::scan_flops {
        if {![string match $heads [$inst getName]]} continue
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
    return $runs
}

# Equal slices of each clock's runs by x, one a chain
proc scan_slices {runs source} {
    if {![dict exists $runs $source]} { error "no scan flops on $source" }
    set units [lsort -integer -index 0 [dict get $runs $source]]
    set total [tcl::mathop::+ {*}[lmap unit $units { llength [lindex $unit 2] }]]
    set count [llength [dict get $::scan_domains $source]]
    set slices {}
    set taken 0
    for {set index 0} {$index < $count} {incr index} {
        set goal [expr {round(double($total) * ($index + 1) / $count)}]
        set slice {}
        while {$taken < $goal && [llength $units]} {
            set units [lassign $units unit]
            lappend slice $unit
            incr taken [llength [lindex $unit 2]]
        }
        lappend slices $slice
    }
    return $slices
}

# Chains by clock and location, each slice walked up its west half and
# down its east half
proc scan_stitch {} {
    set runs [scan_runs]
    set stitched 0
    dict for {source chains} $::scan_domains {
        foreach chain $chains slice [scan_slices $runs $source] {
            set middle [expr {[llength $slice] / 2}]
            set up   [lsort -integer -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
            set down [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
            set order {}
            foreach unit [concat $up $down] { lappend order {*}[lindex $unit 2] }
            stitch_chain $chain $order
            incr stitched [llength $order]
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

# ----------------------------------------------------------------------------
# Chains again after the tree
# ----------------------------------------------------------------------------

# Stitched by location, neighbours in a chain hang on different leaves, and
# each shift path between two leaves pays the derates on the clock paths
# that they do not share. The chains are therefore stitched again once the
# tree stands, a leaf at a time: the leaves of a clock are cut into slices
# by x, each slice is walked up its west half and down its east half, and
# within a leaf the nearest flop comes next.
proc scan_restitch {} {
    set block [ord::get_db_block]
    set chains [concat {*}[dict values $::scan_domains]]

    # Ends of each chain: the net behind the input port's buffer, and the
    # input pin of the output port's buffer
    set heads {}
    set tails {}
    set kept {}
    foreach chain $chains {
        set net [port_net "$::scan_inputs\[$chain\]"]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] == 1 && ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
            set buffer [[lindex $loads 0] getInst]
            dict set kept $buffer 1
            set output [lmap iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
            set net [[lindex $output 0] getNet]
        }
        dict set heads $chain $net

        set bterm [$block findBTerm "$::scan_outputs\[$chain\]"]
        set tail $bterm
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential]} { set tail [$inst findITerm A] }
        }
        if {$tail eq "NULL"} { error "scan_out\[$chain\]: port buffer without input A" }
        $tail disconnect
        dict set tails $chain $tail
    }

    # The old links, and the cells left driving nothing
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::scan_masters} { [$inst findITerm SI] disconnect }
    }
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [dict exists $kept $inst]
                    || [$inst isDoNotTouch]} continue
            set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
            if {[llength $outputs] != 1} continue
            set net [[lindex $outputs 0] getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getBTerms]]} continue
                set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                if {[llength $loads]} continue
            }
            set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            foreach input $inputs {
                if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                    odb::dbNet_destroy $input
                }
            }
            incr removed
            set changed 1
        }
    }

    # Runs here are the synchronisers alone, since any other pair may part
    set runs [scan_runs $::synchroniser_heads]
    set stitched 0
    set leaf_count 0
    dict for {source chains} $::scan_domains {
        set leaves {}
        foreach unit [dict get $runs $source] {
            set leaf [[[[lindex $unit 2 0] findITerm CLK] getNet] getName]
            dict lappend leaves $leaf $unit
        }

        # Each leaf as one unit at the centre of its flops
        set groups {}
        dict for {leaf units} $leaves {
            set x [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 0 }]] / [llength $units]}]
            set y [expr {[tcl::mathop::+ {*}[lmap unit $units { lindex $unit 1 }]] / [llength $units]}]
            lappend groups [list $x $y [concat {*}[lmap unit $units { lindex $unit 2 }]] $units]
        }
        incr leaf_count [llength $groups]

        foreach chain $chains slice [scan_slices [dict create $source $groups] $source] {
            set middle [expr {[llength $slice] / 2}]
            set up   [lsort -integer -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
            set down [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
            set order {}
            set at [list [lindex $slice 0 0] 0]
            foreach group [concat $up $down] {
                lassign [nearest_walk [lindex $group 3] $at] walk at
                foreach unit $walk { lappend order {*}[lindex $unit 2] }
            }
            link_chain [dict get $heads $chain] $order [dict get $tails $chain]
            incr stitched [llength $order]
        }
    }
    puts "Scan: $stitched flops on $leaf_count leaves restitched by leaf, $removed cells left driving nothing removed"
}

# Units in nearest-neighbour order from a point, and the point it ends at
proc nearest_walk {units at} {
    set walk {}
    lassign $at x y
    while {[llength $units]} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend walk $unit
        lassign $unit x y
    }
    return [list $walk [list $x $y]]
}

proc link_chain {head order tail} {
    set block [ord::get_db_block]
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    $tail connect $previous
}
