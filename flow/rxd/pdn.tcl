# ----------------------------------------------------------------------------
# pdn.tcl : power grid and bump feeds of rxd
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps of each rail sit 50 um apart in x and y, VSS midway between VDD.
# The M9 straps run under the bump columns and the M8 straps under the
# bump rows, so each bump lands on a crossing of its own rail.
set bump_pitch   50.0
set bump_offset  12.5
set bump_pad     16.0
set grid_width   1.6

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $grid_width -spacing [expr {$bump_pitch / 2 - $grid_width}] \
    -pitch $bump_pitch -offset [expr {$bump_offset - $grid_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $grid_width -spacing [expr {$bump_pitch / 2 - $grid_width}] \
    -pitch $bump_pitch -offset [expr {$bump_offset - $grid_width / 2}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and more between V8 cuts than
# pdngen's default arrays leave.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps across each macro pick up its M4 supply rails
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------

# Sign-off feeds each rail at points along its M9 strap under every pad,
# one bump at each crossing of the rail's own M8 and M9 straps.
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

# A pad at the end of a strap overhangs it, so its points beyond the
# strap's reach are left out.
proc write_bump_feeds {file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel "\[power\]"
    foreach net {VDD VSS} {
        set points {}
        lassign [strap_reach $net] low high
        foreach x [strap_centres $net M9 1] {
            foreach y [strap_centres $net M8 0] {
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
