# ----------------------------------------------------------------------------
# compare_views.tcl : port timing of a view against sign-off
# ----------------------------------------------------------------------------

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set corner    $::env(VIEW_CORNER)
set views     $::env(VIEWS)
set stage_dir $::env(STAGE_DIR)
set label     [dict get {slow SS fast FF} $corner]
set reports   $::env(SIGNOFF_TIMING)/timing/func/$label
set limit_ps  5.0

proc fail {message} {
    puts "FAIL $::label: $message"
    exit 1
}

proc read_file {path} {
    if {[catch { open $path } channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

# Sign-off keeps one row per endpoint, for its worst path, so an input port
# is judged on the endpoints whose worst path starts at it.
set rows [lmap line [split [string trimright [read_file $reports/sta.tsv] \n] \n] { split $line \t }]
if {[lindex $rows end] ne "end"} { fail "$reports/sta.tsv ends early" }

# Ports, clocks and reference registers
set directions {}
set clocks     {}
set references {}
set signoff    {}
foreach row $rows {
    switch -- [lindex $row 0] {
        port      { dict set directions [lindex $row 1] [lindex $row 2] }
        clock     { dict set clocks [lindex $row 1] [lindex $row 2] }
        reference {
            if {[llength $row] != 4} { fail "reference row of [llength $row] fields in $reports/sta.tsv: $row" }
            dict set references [lindex $row 1] [lrange $row 2 3]
        }
    }
}

# Worst slack of each port
foreach row $rows {
    if {[lindex $row 0] ne "slack"} continue
    if {[llength $row] != 7} { fail "slack row of [llength $row] fields in $reports/sta.tsv: $row" }
    lassign $row - side - at_port slack endpoint startpoint
    if {$at_port} {
        set kind "output [dict get {max setup min hold} $side]"
        set port $endpoint
    } elseif {[dict exists $directions $startpoint]} {
        set kind "input [dict get {max setup min hold} $side]"
        set port $startpoint
    } else continue
    set slack_ps [expr {$slack * 1000.0}]
    if {![dict exists $signoff $kind $port] || $slack_ps < [dict get $signoff $kind $port]} {
        dict set signoff $kind $port $slack_ps
    }
}
foreach {section found} [list port $directions clock $clocks reference $references slack $signoff] {
    if {![dict size $found]} { fail "no $section rows in $reports/sta.tsv" }
}

# Latency of the reference registers, early and late, from the views' own
# session. Sign-off gives only their mean, which must agree.
set latency {}
set latency_file $views/${block_name}_func_$corner.latency
foreach line [split [string trim [read_file $latency_file]] \n] {
    if {[llength [split $line \t]] != 3} { fail "unreadable line in $latency_file: $line" }
    lassign [split $line \t] pin early_ps late_ps
    dict set latency $pin [list $early_ps $late_ps]
}
dict for {clock reference} $references {
    lassign $reference pin midway_ns
    if {![dict exists $latency $pin]} { fail "$latency_file has no latency for $pin, the reference of $clock" }
    set midway_ps [expr {([tcl::mathop::+ {*}[dict get $latency $pin]]) / 2.0}]
    if {abs($midway_ps - 1000.0 * $midway_ns) > 0.5} {
        fail "$clock reaches $pin at [format %.2f $midway_ps] ps in the views, [format %.2f [expr {1000.0 * $midway_ns}]] ps at sign-off"
    }
}

# ----------------------------------------------------------------------------
# View at a top level
# ----------------------------------------------------------------------------

foreach lib [set ${corner}_libs] { read_liberty $lib }
set view_lib $views/${block_name}_$corner.lib
if {[catch { read_liberty $view_lib } message]} { fail "cannot read $view_lib: $message" }
if {[catch { get_lib_pins ${block_name}_$corner/$block_name/* } view_pins] || ![llength $view_pins]} {
    fail "$view_lib holds no cell $block_name"
}

# Top netlist that holds the view alone
set widths     {}
set view_ports {}
foreach pin $view_pins {
    set name [get_property $pin name]
    if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} { lassign [list $name {}] base bit }
    dict lappend widths $base $bit
    dict set port_directions $base [get_property $pin direction]
    dict set view_ports $name 1
}
foreach port [dict keys $directions] {
    if {![dict exists $view_ports $port]} { fail "$view_lib lacks port $port" }
}
set lines [list "module ${block_name}_top ([join [dict keys $widths] {, }]);"]
dict for {base bits} $widths {
    set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    lappend lines "  [dict get $port_directions $base] $range$base;"
}
lappend lines "  $block_name view ([join [lmap base [dict keys $widths] { string cat .$base ($base) }] {, }]);" endmodule
set top_netlist $stage_dir/top_$corner.v
set channel [open $top_netlist w]
puts $channel [join $lines \n]
close $channel
read_verilog $top_netlist
link_design ${block_name}_top

# ----------------------------------------------------------------------------
# Sign-off's constraints at the top
# ----------------------------------------------------------------------------

# Sign-off wrote them in ns. A budget that counts from a register inside
# the block counts at the top from that register's latency, early for hold
# and late for setup, which the delay then holds. The view's checks hold the
# block's derates, and its delay arcs are nominal, so these take the top's
# derates like any cell's.
set_cmd_units -time ns -capacitance fF
set text [string map [list "\\\n" " "] [read_file $reports/effective.sdc]]
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design } $line]} continue
    if {[regexp {^(set_(?:in|out)put_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> command delay before pin after]} {
        if {![dict exists $latency $pin]} { fail "no latency for the reference register $pin" }
        set late [regexp {\s-max\s} $line]
        set shift [expr {[lindex [dict get $latency $pin] $late] / 1000.0}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
        set line "$command $delay $before$after"
    }
    if {[catch { uplevel #0 $line } message]} { fail "cannot apply the sign-off constraint '$line': $message" }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Clocks as at sign-off
foreach clock [dict keys $clocks] {
    set period [get_property [get_clocks $clock] period]
    if {abs($period - [dict get $clocks $clock]) > 1e-6} { fail "$clock has a period of $period ns, at sign-off [dict get $clocks $clock] ns" }
}

# Worst slack of each port at the top
set view_slack {}
foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[regsub {^view/} $endpoint {} port]} {
            set kind "input $check"
        } else {
            set kind "output $check"
            set port $endpoint
        }
        dict set view_slack $kind $port [expr {[get_property $end slack] * 1000.0}]
    }
}

# Differences by kind, positive where the view is optimistic
set table [open $stage_dir/compare_$label.tsv w]
puts $table [join {kind port signoff_ps view_ps difference_ps} \t]
set over 0
foreach kind {{input setup} {input hold} {output setup} {output hold}} {
    if {![dict exists $signoff $kind] || ![dict exists $view_slack $kind]} { fail "no $kind figures" }
    set compared 0
    set worst 0.0
    set worst_port ""
    set missing {}
    dict for {port slack_ps} [dict get $signoff $kind] {
        if {![dict exists $view_slack $kind $port]} {
            lappend missing $port
            continue
        }
        set view_ps [dict get $view_slack $kind $port]
        set difference [expr {$view_ps - $slack_ps}]
        puts $table [join [list $kind $port [format %.1f $slack_ps] [format %.1f $view_ps] [format %+.1f $difference]] \t]
        incr compared
        if {abs($difference) > abs($worst)} { lassign [list $difference $port] worst worst_port }
        if {abs($difference) > $limit_ps} {
            puts [format "DIFF %s %-13s %-18s sign-off %9.1f ps  view %9.1f ps  %+6.1f ps" $label $kind $port $slack_ps $view_ps $difference]
            incr over
        }
    }
    set spare [expr {[dict size [dict get $view_slack $kind]] - $compared}]
    puts [format "WORST %s %-13s %+6.1f ps at %-18s %4d ports compared, %d timed by the view alone" \
        $label $kind $worst $worst_port $compared $spare]
    if {[llength $missing]} { fail "[llength $missing] ports with $kind at sign-off have none in the view: [lrange $missing 0 4]" }
}
close $table

if {$over} {
    puts "DIFF $label: $over port figures differ from sign-off by more than $limit_ps ps"
} else {
    puts "PASS $label: every port figure within $limit_ps ps of sign-off"
}
