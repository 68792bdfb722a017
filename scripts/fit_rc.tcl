# ----------------------------------------------------------------------------
# fit_rc.tcl : per-layer wire R and C fitted to extraction
# ----------------------------------------------------------------------------

# Run by the layout tool, with ROUTED set to a routed database and
# STAGE_DIR to the folder for the fit. Prints the lines for the setup file.

source flow/lib/common.tcl
load_stage $::env(ROUTED)
set_propagated_clock [all_clocks]

set tech   [ord::get_db_tech]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
lassign $signal_layers bottom top
set fitted {}
for {set level [string range $bottom 1 end]} {$level <= [string range $top 1 end]} {incr level} { lappend fitted M$level }
set numbers [lmap name $fitted { [$tech findLayer $name] getNumber }]

# Guides give the layer lengths that estimates are made from
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -allow_congestion
extract_for_timing

# ----------------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------------

# Each net is weighted by its own extracted value, so that the fit aims at
# relative error, which is what the correlation target counts.
proc clear_sums {name size} {
    upvar #0 $name sums
    set sums(size) $size
    for {set i 0} {$i < $size} {incr i} {
        set sums(b,$i) 0.0
        for {set j 0} {$j < $size} {incr j} { set sums(a,$i,$j) 0.0 }
    }
}

proc add_row {name row value} {
    upvar #0 $name sums
    set weight [expr {1.0 / ($value * $value)}]
    for {set i 0} {$i < $sums(size)} {incr i} {
        set x [lindex $row $i]
        if {$x == 0} continue
        set sums(b,$i) [expr {$sums(b,$i) + $weight * $x * $value}]
        for {set j 0} {$j < $sums(size)} {incr j} {
            set sums(a,$i,$j) [expr {$sums(a,$i,$j) + $weight * $x * [lindex $row $j]}]
        }
    }
}

proc solve {name} {
    upvar #0 $name sums
    set size $sums(size)
    array set a [array get sums a,*]
    array set b [array get sums b,*]
    for {set i 0} {$i < $size} {incr i} {
        if {$a(a,$i,$i) == 0} { set a(a,$i,$i) 1.0 }
    }
    for {set k 0} {$k < $size} {incr k} {
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$a(a,$i,$k) / $a(a,$k,$k)}]
            for {set j $k} {$j < $size} {incr j} {
                set a(a,$i,$j) [expr {$a(a,$i,$j) - $factor * $a(a,$k,$j)}]
            }
            set b(b,$i) [expr {$b(b,$i) - $factor * $b(b,$k)}]
        }
    }
    set x [lrepeat $size 0.0]
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $b(b,$i)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} { set sum [expr {$sum - $a(a,$i,$j) * [lindex $x $j]}] }
        lset x $i [expr {$sum / $a(a,$i,$i)}]
    }
    return $x
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Short nets carry most of their resistance in vias and pin access, which
# the estimate prices apart, so only nets as long as those that the
# correlation target counts are fitted.
set length_floor 50.0

clear_sums resistance  [llength $fitted]
clear_sums capacitance [llength $fitted]
set scene [sta::cmd_scene]
foreach kind {signal clock} {
    set total($kind,length) 0.0
    set total($kind,r) 0.0
    set total($kind,c) 0.0
    set total($kind,nets) 0
}

foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set lengths [grt::route_layer_lengths $db_net]
    set row [lmap number $numbers { expr {double([lindex $lengths $number]) / $dbu} }]
    set length [tcl::mathop::+ {*}$row]
    if {$length < $length_floor} continue

    # Ohms and farads from the extracted network, to kohm and fF
    set r [expr {[rsz::sum_parasitic_network_resist $net] / 1000.0}]
    set c [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$r <= 0 || $c <= 0} continue
    add_row resistance  $row $r
    add_row capacitance $row $c

    set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
    set total($kind,length) [expr {$total($kind,length) + $length}]
    set total($kind,r) [expr {$total($kind,r) + $r}]
    set total($kind,c) [expr {$total($kind,c) + $c}]
    incr total($kind,nets)
}

set r_fit [solve resistance]
set c_fit [solve capacitance]

# ----------------------------------------------------------------------------
# Setup lines
# ----------------------------------------------------------------------------

set lines {}
foreach name $fitted r $r_fit c $c_fit {
    lappend lines [format "    %-3s %.4e %.4e" $name $r $c]
}
foreach kind {signal clock} {
    if {!$total($kind,nets)} {
        puts "FAIL no $kind nets to fit"
        exit 1
    }
    lappend lines [format "set %s_wire_rc {%.4e %.4e}   ;# %d nets, %.0f um" $kind \
        [expr {$total($kind,r) / $total($kind,length)}] [expr {$total($kind,c) / $total($kind,length)}] \
        $total($kind,nets) $total($kind,length)]
}
set channel [open $stage_dir/fit.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
