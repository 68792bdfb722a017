# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

# Placed instances by row, as x spans in database units
proc row_occupancy {} {
    set occupied {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $occupied
}

# Rows as {row yMin yMax}, read once
proc row_list {} {
    lmap row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        list $row [$box yMin] [$box yMax]
    }
}

# The free x nearest to goal where a span of width fits in the row, or
# an empty string
proc row_fit {row goal width occupied} {
    set box   [$row getBBox]
    set pitch [[$row getSite] getWidth]
    set taken {}
    if {[dict exists $occupied [$box yMin]]} {
        foreach span [dict get $occupied [$box yMin]] {
            if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} { lappend taken $span }
        }
    }
    set edges [list [$box xMin]]
    foreach span $taken { lappend edges [expr {max([lindex $span 1], [$box xMin])}] }
    set best ""
    set best_distance inf
    foreach start $edges {
        set x [expr {max($start, min($goal, [$box xMax] - $width))}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
        if {$x < $start || $x + $width > [$box xMax]} continue
        set clear 1
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
        }
        if {$clear && abs($x - $goal) < $best_distance} {
            set best $x
            set best_distance [expr {abs($x - $goal)}]
        }
    }
    return $best
}

# Sample points of the free row area, about step um apart
proc row_samples {step} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set samples {}
    set last_y ""
    foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
        set box [$row getBBox]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$last_y ne "" && $y - $last_y < $step && $y != $last_y} continue
        set last_y $y
        for {set x [expr {double([$box xMin]) / $dbu + $step / 2}]} {$x < double([$box xMax]) / $dbu} {set x [expr {$x + $step}]} {
            lappend samples [list $x $y]
        }
    }
    return $samples
}

proc uncovered {samples centres reach} {
    set left {}
    set reach2 [expr {$reach * $reach}]
    foreach point $samples {
        lassign $point x y
        set hit 0
        foreach centre $centres {
            set dx [expr {$x - [lindex $centre 0]}]
            set dy [expr {$y - [lindex $centre 1]}]
            if {$dx * $dx + $dy * $dy <= $reach2} { set hit 1; break }
        }
        if {!$hit} { lappend left $point }
    }
    return $left
}

# One group in the free row space nearest to a point within search um;
# returns the centre of what was placed, or an empty string
proc place_group {index x y search occupied_name} {
    upvar $occupied_name occupied
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set width  0
    foreach {role master} $::spare_cells { incr width [[[ord::get_db] findMaster $master] getWidth] }
    set goal_x [expr {round($x * $dbu) - $width / 2}]
    set goal_y [expr {round($y * $dbu)}]

    set best ""
    set best_cost inf
    foreach entry $::spare_rows {
        lassign $entry row low high
        set dy [expr {abs(($low + $high) / 2 - $goal_y)}]
        if {$dy > $search * $dbu || $dy >= $best_cost} continue
        set fit [row_fit $row $goal_x $width $occupied]
        if {$fit eq ""} continue
        set cost [expr {abs($fit - $goal_x) + $dy}]
        if {$cost < $best_cost} {
            set best [list $row $fit]
            set best_cost $cost
        }
    }
    if {$best eq ""} { return "" }
    lassign $best row at
    set row_y [[$row getBBox] yMin]

    set name  [format "%s%03d" $::spare_prefix $index]
    set tie   [odb::dbNet_create $block ${name}_low]
    set clock [[$block findBTerm $::spare_clock] getNet]
    set enable [[$block findBTerm $::scan_enable] getNet]
    set start $at
    foreach {role master} $::spare_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
            switch [$mterm getName] {
                CLK     { $iterm connect $clock }
                SE      { $iterm connect $enable }
                SI      {}
                default { $iterm connect $tie }
            }
        }
        if {[string match TIE* $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $tie }
            }
        }
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        incr at [[$inst getMaster] getWidth]
    }
    $tie setDoNotTouch 1
    dict lappend occupied $row_y [list $start $at]
    return [list [expr {double($start + $at) / 2 / $dbu}] [expr {double($row_y) / $dbu + 0.135}]]
}

# Groups on a lattice over the core, moved to free row space, then more
# groups wherever a sample of the row area is still beyond reach
proc insert_spares {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set x0 [expr {double([$core xMin]) / $dbu}]
    set y0 [expr {double([$core yMin]) / $dbu}]
    set width  [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    set columns [expr {int(ceil($width / $::spare_pitch_um))}]
    set lines   [expr {int(ceil($height / $::spare_pitch_um))}]

    set ::spare_rows [row_list]
    set occupied [row_occupancy]
    set centres {}
    set index 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
            set y [expr {$y0 + ($line + 0.5) * $height / $lines}]
            set centre [place_group $index $x $y $::spare_search_um occupied]
            if {$centre eq ""} continue
            lappend centres $centre
            incr index
        }
    }
    set lattice $index

    set samples [row_samples $::spare_sample_um]
    set left [uncovered $samples $centres $::spare_design_reach_um]
    while {[llength $left]} {
        lassign [lindex $left 0] x y
        set centre [place_group $index $x $y $::spare_search_um occupied]
        if {$centre eq ""} { error "spare group $index: no free row space within $::spare_search_um um of ($x, $y)" }
        lappend centres $centre
        incr index
        set left [uncovered $left $centres $::spare_design_reach_um]
    }
    puts "Spares: $index groups, $lattice on the lattice and [expr {$index - $lattice}] added for reach, [llength $samples] row samples within $::spare_design_reach_um um"
}
