# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and grid of rxd
# ----------------------------------------------------------------------------

set utilisation   0.63
set aspect        1.6
set row_height    0.27
set site_width    0.054
set channel_min   14.0
set channel_goal  15.0
set pair_halo     1.0
set end_strip     8.0
set macro_halo    1.0
set stack_gap     0.96

# Pins sit on the die edge, 2.16 um outside the core, so that no supply
# strap or via stack at the core edge blocks their access.
set core_margin   2.16

# The core height is an odd multiple of 1.08 um, a whole number of rows.
# It was chosen to put the pins of a band flipped at the top edge on M4
# tracks, and stays with the outline.
set y_grid        2.16

# Cells grow by the scan flops (0.073 um2 more per flop), then by port,
# repair, tree and hold buffers: 10.4% from the scan netlist to the
# repaired global route in run R05. A measured area, given as
# CELL_AREA_UM2, replaces the estimate.
set buffer_growth 1.104
set scan_growth   0.0729

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }
proc snap {value grid} { expr {round(floor($value / $grid + 1e-9)) * $grid} }

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

# Pipe and bank come from the instance name, whatever separator and
# escapes the flattening left between the levels.
set tc_slots  {}
set srq_banks {}
set mc_slots  {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {g_pipe\\?\[(\d+)\\?\]\W+u_pipe\W+g_tc\\?\[(\d+)\\?\]} $name -> pipe bank]} {
        dict set tc_slots $pipe $bank [list $inst]
    } elseif {[regexp {g_pipe\\?\[(\d+)\\?\]\W+u_pipe\W+g_srq\\?\[(\d+)\\?\]} $name -> pipe bank]} {
        dict set srq_banks $pipe $bank $inst
    } elseif {[regexp {u_msg\W+g_mc\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set mc_slots $bank [list $inst]
    } else {
        error "macro $name ([$master getName]) matches no pipe or message bank"
    }
}

set pipe_count [dict size $tc_slots]
if {$pipe_count != $pipes || [dict size $mc_slots] != 4} {
    error "found $pipe_count pipes and [dict size $mc_slots] message banks for PIPES = $pipes"
}

set macro_width  [expr {double([[[lindex [dict get $tc_slots 0 0] 0] getMaster] getWidth]) / $dbu}]
set short_height [expr {double([[[dict get $srq_banks 0 0] getMaster] getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area [std_cell_area]
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { incr flops }
}
if {[info exists ::env(CELL_AREA_UM2)]} {
    set placed_area $::env(CELL_AREA_UM2)
} else {
    set placed_area [expr {($cell_area + $flops * $scan_growth) * $buffer_growth}]
}

# Taps: one per tap distance along each row, and one at each row end
set tap_width [expr {double([[[ord::get_db] findMaster $tap_cell] getWidth]) / $dbu}]
set core_area [expr {($placed_area + $macro_area) / $utilisation}]
set rows      [expr {sqrt($core_area / $aspect) / $row_height}]
set taps      [expr {$rows * (sqrt($core_area * $aspect) / $tap_distance + 2)}]
set core_area [expr {($placed_area + $macro_area + $taps * $tap_width * $row_height) / $utilisation}]

set core_height [expr {round((sqrt($core_area / $aspect) - $y_grid / 2) / $y_grid) * $y_grid + $y_grid / 2}]
set core_width  [snap [expr {$core_height * $aspect}] $site_width]

# ----------------------------------------------------------------------------
# Slots and bands
# ----------------------------------------------------------------------------

set pair_pitch [expr {2 * $macro_width + $channel_min + $pair_halo}]
set band_pairs [expr {int(($core_width - 2 * $end_strip + $pair_halo) / $pair_pitch)}]

# SRQ macros go into the bands two to a slot while the bands have room.
# Those left over form a third row of facing pairs along the spine.
set tc_count [tcl::mathop::+ {*}[lmap pipe [dict keys $tc_slots] { dict size [dict get $tc_slots $pipe] }]]
set room [expr {2 * (4 * $band_pairs - $tc_count - [dict size $mc_slots])}]

# Slots in pipe order, each pipe's target contexts ahead of its SRQ copies
set ordered {}
set owners {}
set spine_row {}
foreach pipe [lsort -integer [dict keys $tc_slots]] {
    set banks [dict get $tc_slots $pipe]
    foreach bank [lsort -integer [dict keys $banks]] {
        lappend ordered [dict get $banks $bank]
        lappend owners $pipe
    }
    set banks [dict get $srq_banks $pipe]
    foreach {first second} [lsort -integer [dict keys $banks]] {
        set stack [list [dict get $banks $first] [dict get $banks $second]]
        if {$room >= 2} {
            lappend ordered $stack
            lappend owners $pipe
            incr room -2
        } else {
            lappend spine_row {*}$stack
        }
    }
}

# North band takes the first half, rounded to whole pairs. Where a pipe is
# split between the bands (odd N), the south band runs east to west, so
# that both halves of that pipe sit at the east end of the spine.
set half  [expr {([llength $ordered] + 1) / 2}]
set half  [expr {$half + $half % 2}]
set north [lrange $ordered 0 [expr {$half - 1}]]
set south [lrange $ordered $half end]
if {[lindex $owners [expr {$half - 1}]] == [lindex $owners $half]} {
    set south [lreverse $south]
}

# Two message-context macros at the middle of each band, as one facing pair
set mc [lmap bank [lsort -integer [dict keys $mc_slots]] { dict get $mc_slots $bank }]
set middle [expr {[llength $north] / 2 - [llength $north] / 2 % 2}]
set north  [linsert $north $middle {*}[lrange $mc 0 1]]
set middle [expr {[llength $south] / 2 - [llength $south] / 2 % 2}]
set south  [linsert $south $middle {*}[lrange $mc 2 3]]

set widest [expr {max([llength $north], [llength $south])}]
set pairs  [expr {($widest + 1) / 2}]
set width_needed [expr {$pairs * (2 * $macro_width + $channel_min) + ($pairs - 1) * $pair_halo + 2 * $end_strip}]
if {$width_needed > $core_width} {
    puts "Warning: the bands need $width_needed um, the outline at [expr {round($utilisation * 100)}]% gives $core_width um; the outline widens and utilisation falls"
    set core_width  [snap [expr {$width_needed + $site_width}] $site_width]
    set core_height [expr {[snap [expr {$core_width / $aspect + $y_grid}] $y_grid] + $y_grid / 2}]
}

# Channel between facing pins, then the end strips take what is left
set spare   [expr {$core_width - $pairs * 2 * $macro_width - ($pairs - 1) * $pair_halo - 2 * $end_strip}]
set channel [expr {min($channel_goal, $spare / $pairs)}]
set channel [snap $channel $site_width]
set west_end [snap [expr {($core_width - $pairs * (2 * $macro_width + $channel) - ($pairs - 1) * $pair_halo) / 2}] $site_width]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Each pair has its west macro mirrored, so both pin edges face the pair's
# channel. A flipped band has its macros turned over in y as well. Stacked
# macros keep a gap of two M4 pitches, as pins that meet across an abutment
# break the spacing rules.
proc place_band {slots y_edge hang flip} {
    set x [expr {$::core_margin + $::west_end}]
    set index 0
    foreach slot $slots {
        set west [expr {$index % 2 == 0}]
        set orient [expr {$west ? ($flip ? "R180" : "MY") : ($flip ? "MX" : "R0")}]
        set height [expr {($::stack_gap) * ([llength $slot] - 1)}]
        foreach inst $slot { set height [expr {$height + double([[$inst getMaster] getHeight]) / $::dbu}] }
        set y [expr {$hang ? $y_edge - $height : $y_edge}]
        foreach inst $slot {
            $inst setOrient $orient
            $inst setLocation [um $x] [um $y]
            $inst setPlacementStatus FIRM
            set y [expr {$y + double([[$inst getMaster] getHeight]) / $::dbu + $::stack_gap}]
        }
        set x [expr {$x + $::macro_width + ($west ? $::channel : $::pair_halo)}]
        incr index
    }
}

# Pins of a band on M4 tracks: the band moves away from its core edge by
# the least amount that puts a pin centre on a track. The router finds no
# access to pins half a pitch off.
proc align_band {slots hang} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [lrange [$grid getGridY] 0 1] first second
    set pitch [expr {$second - $first}]
    set inst [lindex $slots 0 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set off [expr {($centre - $first) % $pitch}]
    set shift [expr {$hang ? -$off : ($pitch - $off) % $pitch}]
    foreach slot $slots {
        foreach inst $slot {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y + $shift}]
            $inst setPlacementStatus FIRM
        }
    }
    return [expr {double($shift) / $::dbu}]
}

# Read data pins take the lower 37 um of an upright macro's pin edge, and
# address and control pins its top. Both bands turn their read data to the
# spine, where the pipes' read multiplexers then sit: the north band stands
# upright from the core's top edge and the south band is flipped. With the
# read data at the die edges, each multiplexer sat at the channel ends and
# crossed its pipe's macro pairs through the strip between the core and the
# die edge, which overflowed.
place_band $north [expr {$core_margin + $core_height}] 1 0
place_band $south $core_margin 0 1
puts [format "Bands moved %.3f um (north) and %.3f um (south) to put their pins on tracks" \
    [align_band $north 1] [align_band $south 0]]

# Third row for N = 5 and 6, centred in the spine
if {[llength $spine_row]} {
    set row_y [expr {$core_margin + [snap [expr {($core_height - $short_height) / 2}] $y_grid]}]
    set row_pairs [expr {([llength $spine_row] + 1) / 2}]
    set row_width [expr {$row_pairs * (2 * $macro_width + $channel) + ($row_pairs - 1) * $pair_halo}]
    set saved $west_end
    set west_end [snap [expr {($core_width - $row_width) / 2}] $site_width]
    place_band [lmap inst $spine_row { list $inst }] $row_y 0 0
    set west_end $saved
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

puts [format "Outline %.3f x %.3f um for %.0f um2 of cells, %.0f of macros and %.0f taps; channel %.3f um, west end %.3f um, %d pairs a band, %d macros in the spine row" \
    $core_width $core_height $placed_area $macro_area $taps $channel $west_end $pairs [llength $spine_row]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins run west to east and south to north, lane 0 first, bits upward
set edges {
    west  {hdr0_valid hdr0_data hdr1_valid hdr1_data dfr0_valid dfr0_data dfr1_valid dfr1_data}
    east  {res0_valid res0_data res1_valid res1_data cpl_valid cpl_data cpl_ready}
    north {upd_valid upd_data upd_ready}
}
set pin_layers {
    west  {M4 M6}
    east  {M4 M6}
    north {M5 M7}
    south {M5 M7}
}
set pin_depth   0.4
set pin_corner  2.0

proc bits_of {port} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} { lappend found [list 0 $name] }
        if {[string first "$port\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> bit]} { lappend found [list $bit $name] }
    }
    if {![llength $found]} { error "no port $port" }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

proc place_edge {edge ports layers} {
    set names {}
    foreach port $ports { lappend names {*}[bits_of $port] }
    set horizontal [expr {$edge in {west east}}]
    set length [expr {$horizontal ? $::die_height : $::die_width}]
    set step   [expr {($length - 2 * $::pin_corner) / ([llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width  [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $::dbu}]
        set along  [expr {$::pin_corner + $index * $step}]
        switch $edge {
            west  { set location [list 0 $along];               set size [list $::pin_depth $width] }
            east  { set location [list $::die_width $along];    set size [list $::pin_depth $width] }
            south { set location [list $along 0];               set size [list $width $::pin_depth] }
            north { set location [list $along $::die_height];   set size [list $width $::pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

foreach {edge ports} $edges {
    place_edge $edge $ports [dict get $pin_layers $edge]
}

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------

# The ring unit sits in the channel between the south band's message-context
# macros, so the ring, clock, reset and enable pins stand in one window
# centred on that channel's mouth and run straight up it. Spread along the
# whole edge, they ran under the macros to the mouth and overflowed the
# horizontal tracks of the edge strip.
set mc_south [lsort -real [lmap inst [lrange $mc 2 3] { expr {double([[$inst getBBox] xMin]) / $dbu} }]]
set window_centre [expr {[lindex $mc_south 0] + $macro_width + $channel / 2}]
set window_pins {}
foreach port {ring_in_valid ring_in_data ring_rst_n ring_clk core_clk core_rst_n scan_en ring_out_valid ring_out_data} {
    lappend window_pins {*}[bits_of $port]
}
set ring_chain [lindex [dict get $scan_domains ring_clk] 0]
set window_pins [linsert $window_pins 0 "$scan_inputs\[$ring_chain\]"]
lappend window_pins "$scan_outputs\[$ring_chain\]"

set window_pitch 0.432
set window_west [expr {$window_centre - $window_pitch * ([llength $window_pins] - 1) / 2}]
set window_east [expr {$window_west + $window_pitch * ([llength $window_pins] - 1)}]

proc south_pin {name x layer} {
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $::dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width $::pin_depth] -force_to_die_boundary
}

set index 0
foreach name $window_pins {
    south_pin $name [expr {$window_west + $index * $window_pitch}] [lindex {M5 M7} [expr {$index % 2}]]
    incr index
}

# Each core chain is stitched up the west half of its slice of the core and
# down the east half, so its scan input and output stand under those halves.
# Pins that would fall in the ring window move just outside it.
set core_chains [dict get $scan_domains core_clk]
set slice [expr {$core_width / [llength $core_chains]}]
set index 0
foreach chain $core_chains {
    foreach {port quarter} [list $scan_inputs 0.25 $scan_outputs 0.75] {
        set x [expr {$core_margin + ($index + $quarter) * $slice}]
        if {$x > $window_west - 1.0 && $x < $window_east + 1.0} {
            set x [expr {$x < $window_centre ? $window_west - 1.0 - $quarter : $window_east + 1.0 + $quarter}]
        }
        south_pin "$port\[$chain\]" $x M5
    }
    incr index
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The grid is defined here and built by the library after the taps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps of each rail sit 50 um apart in x and y, VSS midway between VDD.
# The M9 straps run under the bump columns and the M8 straps under the
# bump rows, so each bump lands on a crossing of its own rail. pdngen
# measures a strap's offset from the core edge to its centre.
set bump_pitch   50.0
set bump_offset  11.7
set bump_pad     16.0
set grid_width   2.0

# Core grid

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# VDD and VSS straps on M5 alternate at half the pitch. Side by side, each
# pair's via stacks to the rails of every row cut M4 tracks in one column,
# where R12's global route overflowed in the spine.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 pairs at the M6 pitch. At twice that pitch, R20's layout dropped
# 16.8 mV on VDD, and halving it took 2.5 mV off that drop; M7 carried
# 15% of the global route's demand there.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 1.2
# M8 and M9 carry no signal, so their straps take the widest metal that
# the kit allows on them.
add_pdn_stripe -grid core -layer M8 -width $grid_width -spacing [expr {$bump_pitch / 2 - $grid_width}] \
    -pitch $bump_pitch -offset $bump_offset
add_pdn_stripe -grid core -layer M9 -width $grid_width -spacing [expr {$bump_pitch / 2 - $grid_width}] \
    -pitch $bump_pitch -offset $bump_offset

# Two more M8 and M9 straps of each rail, one either side of its bump
# strap, as close to a third of the pitch as keeps them clear of the other
# rail's pads by half a micron. With one M8 strap a rail between bump rows
# and none between bump columns, R20 dropped 2.40% on VDD in the middle of
# each square of VDD straps (x 60.7, y 23.3 um).
set pad_clearance 0.5
set extra_step [expr {$bump_pitch / 2 - $bump_pad / 2 - $grid_width / 2 - $pad_clearance}]
foreach {net bump_strap} [list VSS $bump_offset VDD [expr {$bump_offset + $bump_pitch / 2}]] {
    foreach side {-1 1} {
        set centre [expr {fmod($bump_strap + $side * $extra_step + $bump_pitch, $bump_pitch)}]
        foreach layer {M8 M9} {
            add_pdn_stripe -grid core -layer $layer -nets $net -width $grid_width -pitch $bump_pitch -offset $centre
        }
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and more between V8 cuts than
# pdngen's default arrays leave.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid

# M5 straps across each macro pick up its M4 supply rails
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------

# Sign-off feeds each rail at points along its M9 strap under every pad,
# one bump at each crossing of the rail's own M9 strap and an M8 strap on
# a bump row. Bump rows lie at the bump offset plus whole half pitches.
proc strap_centres {net layer vertical} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            dict set centres $centre 1
        }
    }
    lsort -integer [dict keys $centres]
}

# Lowest and highest y that a rail's M9 straps reach
proc strap_reach {net} {
    set low ""
    set high ""
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
            if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
        }
    }
    list $low $high
}

# Whether a strap centre lies on a bump row or column, which stand at the
# bump offset plus whole half pitches; the rails' other straps lie between.
proc on_bump_line {centre core_edge} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set line [expr {(double($centre - $core_edge) / $dbu - $::bump_offset) / ($::bump_pitch / 2)}]
    expr {abs($line - round($line)) * $::bump_pitch / 2 < $::grid_width / 2}
}

# A pad at the end of a strap overhangs it, so its points beyond the
# strap's reach are left out.
proc write_bump_feeds {file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel "\[power\]"
    foreach net {VDD VSS} {
        set points {}
        lassign [strap_reach $net] low high
        set core_y [[[ord::get_db_block] getCoreArea] yMin]
        set core_x [[[ord::get_db_block] getCoreArea] xMin]
        foreach x [strap_centres $net M9 1] {
            if {![on_bump_line $x $core_x]} continue
            foreach y [strap_centres $net M8 0] {
                if {![on_bump_line $y $core_y]} continue
                for {set step -2} {$step <= 2} {incr step} {
                    set point [expr {$y + $step * $::bump_pad / 4 * $dbu}]
                    if {$point < $low || $point > $high} continue
                    lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($point) / $dbu}]]
                }
            }
        }
        puts $channel "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    }
    close $channel
}
