# ----------------------------------------------------------------------------
# patch.tcl : metal-only change of the routed base
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

load_stage $::env(BASE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# Patch lines: 'break INSTANCE PIN' takes the pin off its net, and
# 'make INSTANCE PIN NET' puts it on NET, which is created if new.
proc read_patch {file} {
    set edits {}
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            break   { set size 3 }
            make    { set size 4 }
            default { error "$file:$number: unknown edit '[lindex $words 0]'" }
        }
        if {[llength $words] != $size} { error "$file:$number: expected $size words: $line" }
        lappend edits [list $number {*}$words]
    }
    close $channel
    return $edits
}

proc patch_pin {file number name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "$file:$number: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$file:$number: $name has no pin $pin" }
    return $iterm
}

# Spare cells and their tie nets are kept from repair in the base; the
# patch lifts that from whatever it edits.
proc free_net {net} {
    if {$net ne "NULL" && [$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set patch_file $::env(PATCH)
set edits [read_patch $patch_file]
set log [open $stage_dir/reports/patch.log w]

# The routed wires stand, so the global route is made again for the
# incremental route that follows
set_route_adjustments
global_route -allow_congestion
global_route -start_incremental

set touched {}
set created 0
foreach edit $edits {
    lassign $edit number verb name pin net_name
    set iterm [patch_pin $patch_file $number $name $pin]
    set inst  [$iterm getInst]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
    set old [$iterm getNet]
    if {$verb eq "break"} {
        if {$old eq "NULL"} { error "$patch_file:$number: $name/$pin is on no net" }
        free_net $old
        dict set touched [$old getName] 1
        $iterm disconnect
        puts $log "break $name/$pin from [$old getName]"
        continue
    }
    if {$old ne "NULL"} { error "$patch_file:$number: $name/$pin is still on [$old getName]; break it first" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
        puts $log "new net $net_name"
    }
    free_net $net
    $iterm connect $net
    dict set touched $net_name 1
    puts $log "make $name/$pin on $net_name"
}

# Wires of every touched net are routed anew
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts $log "[llength $edits] edits, $created nets created, [dict size $touched] nets touched, $rerouted routed nets unrouted"
close $log
puts "Patch: [llength $edits] edits, $created nets created, [dict size $touched] nets touched"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $stage_dir/reports/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter 64
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

check_placement
write_def $stage_dir/$block_name.def
write_db  $stage_dir/$block_name.odb
write_verilog -remove_cells [concat $fill_cells $physical_only] $stage_dir/$block_name.v
write_sdc $stage_dir/$block_name.sdc
extract_for_timing
report_stage patch

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set markers 0
if {[file exists $stage_dir/reports/drc.rpt]} {
    set channel [open $stage_dir/reports/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set channel [open $stage_dir/reports/figures.txt a]
puts $channel "unrouted_nets  $unrouted"
puts $channel "router_markers $markers"
close $channel
puts "unrouted_nets  $unrouted\nrouter_markers $markers"
foreach name [dict keys $touched] {
    report_checks -through [get_nets $name] -path_delay max -format end >> $stage_dir/reports/touched_setup.rpt
    report_checks -through [get_nets $name] -path_delay min -format end >> $stage_dir/reports/touched_hold.rpt
}
