# ----------------------------------------------------------------------------
# check_margins.tcl : endpoints met after the tree but failing sign-off
# ----------------------------------------------------------------------------

# tclsh scripts/check_margins.tcl CTS_REPORTS SIGNOFF_OUT
#   CTS_REPORTS  reports folder of the clock-tree stage (endpoints_*.rpt)
#   SIGNOFF_OUT  out folder of a sign-off run that judged slack

set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : "rxd"}]
source flow/$block/setup.tcl
lassign $argv cts_reports signoff_out

set failed 0
proc result {item ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failed }
}

# ----------------------------------------------------------------------------
# Slack of every endpoint after the tree
# ----------------------------------------------------------------------------

# Endpoint rows read "PIN (CELL) REQUIRED ACTUAL SLACK (MET|VIOLATED)"; a
# pin may appear in several groups, and its worst slack counts.
proc read_endpoints {file} {
    set slacks {}
    if {![file readable $file]} { return $slacks }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+(\([^)]*\)\s+)?\S+\s+\S+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin -> slack]} continue
        set pin [string map {\\ {}} $pin]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
    close $channel
    return $slacks
}

set cts(max) [read_endpoints $cts_reports/endpoints_setup.rpt]
set cts(min) [read_endpoints $cts_reports/endpoints_hold.rpt]
set margin(max) $cts_setup_margin_ps
set margin(min) $cts_hold_margin_ps

foreach side {max min} {
    if {![dict size $cts($side)]} { result cts_$side 0 "cannot compute: no endpoint slack in $cts_reports" }
}

# ----------------------------------------------------------------------------
# Failing endpoints at sign-off, functional mode
# ----------------------------------------------------------------------------

# The tree stage times the functional mode only, so sign-off's other modes
# are counted and named, not judged.
set tables [glob -nocomplain $signoff_out/timing/*/*/sta.tsv]
set judged 0
set late {}
set other_modes 0
foreach table [lsort $tables] {
    set mode [file tail [file dirname [file dirname $table]]]
    set corner [file tail [file dirname $table]]
    set channel [open $table]
    set worst_seen 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            worst { set worst_seen 1 }
            slack {
                lassign $fields -> side role is_port slack pin
                if {$slack >= 0} continue
                if {$mode ne "func"} {
                    incr other_modes
                    continue
                }
                set pin [string map {\\ {}} $pin]
                if {![dict exists $cts($side) $pin]} {
                    lappend late [format "%s %s/%s %s %+.1f ps, no slack after the tree" $side $mode $corner $pin [expr {1000 * $slack}]]
                    continue
                }
                set before [dict get $cts($side) $pin]
                if {$before >= $margin($side)} {
                    lappend late [format "%s %s/%s %s %+.1f ps at sign-off, %+.1f ps after the tree (margin %d)" \
                        $side $mode $corner $pin [expr {1000 * $slack}] $before $margin($side)]
                }
            }
        }
    }
    close $channel
    if {$worst_seen} { incr judged }
}

if {!$judged} {
    result signoff 0 "cannot compute: no slack table in $signoff_out/timing"
}
foreach line [lrange $late 0 49] { puts "  $line" }
result margins [expr {![llength $late]}] \
    "[llength $late] endpoints met their margin after the tree and fail at sign-off, in $judged tables; $other_modes failing ends in other modes not judged"

puts "$failed failed"
exit [expr {$failed ? 1 : 0}]
