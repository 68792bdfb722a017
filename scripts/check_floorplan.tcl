# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on a placed DEF
# ----------------------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with DEF set to the layout

source flow/$::env(BLOCK)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
        incr ::passed
    } else {
        puts "FAIL $item: $detail"
        incr ::failed
    }
}

proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilisation_goal  0.63
set utilisation_band  0.02
set aspect_goal       1.6
set aspect_band       0.03
set channel_min       14.0
set keep_out          0.5
set top_signal_layer  M7
set chain_count       16
set slvt_share_max    0.25

# Interfaces by edge. Each list runs along its edge, south to north or
# west to east, lane 0 first and bits upward.
set edges {
    west  {{hdr0_valid hdr0_data hdr1_valid hdr1_data} {dfr0_valid dfr0_data dfr1_valid dfr1_data}}
    east  {{res0_valid res0_data res1_valid res1_data} {cpl_valid cpl_data} {cpl_ready}}
    north {{upd_valid upd_data} {upd_ready}}
    south {{ring_in_valid ring_in_data} {ring_out_valid ring_out_data} {scan_in} {scan_out}
           {core_clk} {ring_clk} {core_rst_n} {ring_rst_n} {scan_en}}
}

# The ring chain's scan ports stand in the ring's pin window, apart from the
# core chains' ports, which follow their slices west to east.
set order_exempt {scan_in[15] scan_out[15]}

# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
result outline [expr {abs($aspect - $aspect_goal) <= $aspect_band}] \
    [format "core %.2f x %.2f um, aspect %.3f with west and east short" $width $height $aspect]

set used 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set utilisation [expr {$used / ($width * $height)}]
result utilisation [expr {abs($utilisation - $utilisation_goal) <= $utilisation_band}] \
    [format "%.1f%% of the core by cells, taps and macros" [expr {100 * $utilisation}]]
result slvt_share [expr {$cells > 0 && $slvt <= $slvt_share_max * $cells}] \
    [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# ----------------------------------------------------------------------------
# Macros: orientation, channels, keep-outs
# ----------------------------------------------------------------------------

# The kit's macros have their pins on the left edge, so R0 and MX face
# west, MY and R180 face east.
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set facing_faults {}
set channel_faults {}
set narrowest 1e9
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set side [pin_side $inst]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend facing_faults "[$inst getName] turned [$inst getOrient]"
        continue
    }

    # Nearest macro on the pin side that shares some height
    set gap [expr {$side eq "west" ? $x0 - [um [$core xMin]] : [um [$core xMax]] - $x1}]
    set neighbour ""
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] u0 v0 u1 v1
        if {$v1 <= $y0 || $v0 >= $y1} continue
        set distance [expr {$side eq "west" ? $x0 - $u1 : $u0 - $x1}]
        if {$distance >= -1e-6 && $distance < $gap} {
            set gap $distance
            set neighbour $other
        }
    }
    if {$neighbour eq ""} {
        lappend facing_faults "[$inst getName] faces the core edge"
    } elseif {[pin_side $neighbour] eq $side} {
        lappend facing_faults "[$inst getName] faces the back of [$neighbour getName]"
    }
    set narrowest [expr {min($narrowest, $gap)}]
    if {$gap < $channel_min} {
        lappend channel_faults [format "%s has %.2f um before its pins" [$inst getName] $gap]
    }
}
result macro_orientation [expr {[llength $macros] > 0 && ![llength $facing_faults]}] \
    [expr {[llength $facing_faults] ? [join [lrange $facing_faults 0 4] "; "] : "[llength $macros] macros, every pin edge faces a facing pair's channel"}]
result macro_channels [expr {[llength $macros] > 0 && ![llength $channel_faults]}] \
    [expr {[llength $channel_faults] ? [join [lrange $channel_faults 0 4] "; "] : [format "narrowest channel %.2f um" $narrowest]}]

set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![$inst isPlaced]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_of $macro] u0 v0 u1 v1
        if {$x1 > $u0 - $keep_out && $x0 < $u1 + $keep_out && $y1 > $v0 - $keep_out && $y0 < $v1 + $keep_out} {
            lappend intruders "[$inst getName] by [$macro getName]"
            break
        }
    }
}
result macro_keep_out [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $keep_out um of a macro, as [lindex $intruders 0]" : "no cell within $keep_out um of a macro"}]

# ----------------------------------------------------------------------------
# Pins by edge and order
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {x y} {
    set core [[ord::get_db_block] getDieArea]
    set tolerance 0.5
    if {abs($x - [um [$core xMin]]) < $tolerance} { return west }
    if {abs($x - [um [$core xMax]]) < $tolerance} { return east }
    if {abs($y - [um [$core yMin]]) < $tolerance} { return south }
    if {abs($y - [um [$core yMax]]) < $tolerance} { return north }
    return inside
}

set side_faults {}
set order_faults {}
set layer_faults {}
set seen {}
foreach {edge lists} $edges {
    foreach list $lists {
        set sequence {}
        foreach port $list {
            set bits {}
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {$name eq $port} { lappend bits [list 0 $bterm] }
                if {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> bit]} { lappend bits [list $bit $bterm] }
            }
            if {![llength $bits]} { lappend side_faults "no port $port"; continue }
            foreach pair [lsort -integer -index 0 $bits] {
                set bterm [lindex $pair 1]
                dict set seen [$bterm getName] 1
                set place [pin_place $bterm]
                if {![llength $place]} { lappend side_faults "[$bterm getName] unplaced"; continue }
                lassign $place x y layer
                if {[edge_of $x $y] ne $edge} { lappend side_faults "[$bterm getName] on [edge_of $x $y], not $edge" }
                if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
                    lappend layer_faults "[$bterm getName] on $layer"
                }
                if {[$bterm getName] in $order_exempt} continue
                lappend sequence [list [$bterm getName] [expr {$edge in {west east} ? $y : $x}]]
            }
        }
        for {set i 1} {$i < [llength $sequence]} {incr i} {
            lassign [lindex $sequence [expr {$i - 1}]] before at_before
            lassign [lindex $sequence $i] after at_after
            if {$at_after <= $at_before} { lappend order_faults "$after before $before on the $edge edge" }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $seen [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend side_faults "[$bterm getName] belongs to no interface"
    }
}
result pin_sides [expr {![llength $side_faults]}] \
    [expr {[llength $side_faults] ? "[llength $side_faults] faults, as [join [lrange $side_faults 0 2] {; }]" : "[dict size $seen] pins on their interfaces' edges"}]
result pin_order [expr {![llength $order_faults]}] \
    [expr {[llength $order_faults] ? "[llength $order_faults] faults, as [join [lrange $order_faults 0 2] {; }]" : "lanes and bits in order along every edge"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set setting   [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
if {$setting > $top_level} { lappend layer_faults "the flow routes signals up to [lindex $signal_layers 1]" }

# Signal wires, from the DEF's NETS section (special nets are the grid)
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend above [$layer getName] }
}
set channel [open $::env(DEF)]
set in_nets 0
set net ""
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
    foreach layer $above {
        if {[regexp "(ROUTED|NEW) $layer " $line]} {
            lappend layer_faults "$net on $layer"
            break
        }
    }
    if {[llength $layer_faults] > 20} break
}
close $channel
result signal_layers [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 2] "; "] : "signals between [lindex $signal_layers 0] and $top_signal_layer"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The single input of a buffer or inverter, or empty
proc through {inst} {
    set inputs  [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} { return [lindex $outputs 0] }
    return ""
}

# Loads of a net behind buffers and inverters: scan inputs and ports
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] getName] in $::scan_masters} {
                lappend found [list flop $inst]
            } elseif {[set output [through $inst]] ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# A synchroniser's first stage: its output reaches one D pin of a flop on
# the same clock and nothing else but the chain's end
proc feeds_only_a_flop {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set data 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] ne "D" || [clock_port $load] ne [clock_port $inst]} { return 0 }
                incr data
            } elseif {[set output [through $load]] ne "" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } else {
                return 0
            }
        }
    }
    expr {$data == 1}
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $scan_masters} { dict set flops $inst 0 }
    if {[regexp {^DFF} $name]} { lappend plain [$inst getName] }
}

set chain_faults {}
if {[llength $plain]} { lappend chain_faults "[llength $plain] flops without scan, as [lindex $plain 0]" }
set chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_inputs\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "no $scan_inputs\[$chain\]"; continue }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    set clocks {}
    set last ""
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        set inst [lindex $loads 0 1]
        if {[dict get $flops $inst]} { lappend chain_faults "[$inst getName] twice on chains"; break }
        dict set flops $inst 1
        dict set clocks [clock_port $inst] 1
        incr length
        set last $inst
        set loads [scan_loads [[$inst findITerm QN] getNet]]
        set loads [lmap load $loads { if {[lindex $load 0] eq "flop" || [string match $scan_outputs* [lindex $load 1]]} { set load } else continue }]
        if {[llength $loads] > 1} { lappend chain_faults "chain $chain forks after [$inst getName]"; break }
    }
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne "$scan_outputs\[$chain\]"} {
        lappend chain_faults "chain $chain does not end on $scan_outputs\[$chain\] but on [lindex $loads 0 0] [lindex $loads 0 1] after $length flops"
        continue
    }
    if {[dict size $clocks] != 1} { lappend chain_faults "chain $chain mixes [dict keys $clocks]" }
    if {$last ne "" && [feeds_only_a_flop $last]} {
        lappend chain_faults "chain $chain ends on [$last getName], which alone feeds another flop"
    }
    incr chains
}
set loose [llength [lmap {inst on} $flops { if {!$on} { set inst } else continue }]]
if {$loose} { lappend chain_faults "$loose scan flops on no chain" }
result scan_chains [expr {$chains == $chain_count && ![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? "$chains good chains, [join [lrange $chain_faults 0 3] {; }]" : "$chain_count chains through [dict size $flops] flops, one clock each"}]

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
