# ----------------------------------------------------------------------------
# scan_chains.tcl : trace scan chains, write netlist and table
# ----------------------------------------------------------------------------

# openroad -exit scripts/scan_chains.tcl, with LAYOUT set to a DEF or a
# Verilog netlist and OUT to the folder for the results

source flow/$::env(BLOCK)/setup.tcl

set layout $::env(LAYOUT)
set out    $::env(OUT)
if {![file exists $layout]} { error "no layout $layout" }
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_verilog $layout
    link_design $block
}
set block_db [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Scan inputs and scan-out ports behind a net, through buffers and
# inverters, each with the inverters on its way
proc chain_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_outputs\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::scan_masters} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst $inversions] }
                continue
            }
            if {[regexp {^(BUF|HB|CKBUF)} $master]} {
                set step 0
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { dict set scan_flops [$inst getName] 0 }
}
if {![dict size $scan_flops]} { error "no scan flops in $layout" }

set chain_count [llength [concat {*}[dict values $scan_domains]]]
set faults {}
set table {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block_db findBTerm "$scan_inputs\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend faults "$scan_inputs\[$chain\] drives nothing"; continue }

    set loads [chain_loads [$bterm getNet]]
    set flops {}
    set inversions 0
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        lassign [lindex $loads 0] kind inst through
        set name [$inst getName]
        if {[dict get $scan_flops $name]} { lappend faults "$name reached twice"; break }
        dict set scan_flops $name 1
        lappend flops $inst
        # SDFH has only QN, so each flop inverts.
        incr inversions [expr {$through + 1}]
        set loads [chain_loads [[$inst findITerm QN] getNet]]
    }
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne "$scan_outputs\[$chain\]"} {
        set ends [lmap load $loads { lindex $load 1 }]
        lappend faults "chain $chain after [llength $flops] flops reaches [expr {[llength $ends] ? $ends : {nothing}}], not $scan_outputs\[$chain\]"
        continue
    }
    incr inversions [lindex $loads 0 2]
    lappend table [list $chain [llength $flops] [expr {$inversions % 2}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set loose [llength [lmap {name on} $scan_flops { if {!$on} { set name } else continue }]]
if {$loose} { lappend faults "$loose scan flops on no chain" }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set channel [open $out/chains.txt w]
puts $channel [format "%-6s %7s %9s  %s" chain length inverted "first and last flop"]
foreach row $table {
    lassign $row chain length inverted first last
    puts $channel [format "%-6d %7d %9d  %s  %s" $chain $length $inverted $first $last]
}
close $channel

if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "scan fault: $fault" }
    puts "scan trace: [llength $faults] faults in $layout"
    exit 1
}
set total [tcl::mathop::+ {*}[lmap row $table { lindex $row 1 }]]
puts "scan chains: $chain_count chains through $total flops of $layout"

set channel [open $out/chains.svh w]
puts $channel "localparam int CHAINS = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap row $table { lindex $row 1 }] {, }]};"
puts $channel "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join [lmap row $table { lindex $row 2 }] {, }]};"
close $channel

# The netlist that the shift simulation runs, without taps and fill
if {[file extension $layout] eq ".def"} {
    write_verilog -remove_cells $physical_only $out/$block.v
} else {
    file copy -force $layout $out/$block.v
}

# A copy with one flop bypassed in the middle of the longest chain. Its
# chain is one flop and one inversion short of the table.
set longest [lindex [lsort -integer -decreasing -index 1 $table] 0]
set middle  [expr {[lindex $longest 1] / 2}]
set inst    [$block_db findInst [lindex $longest 3]]
for {set step 0} {$step < $middle} {incr step} {
    set inst [lindex [chain_loads [[$inst findITerm QN] getNet]] 0 1]
}
set skipped [lindex [chain_loads [[$inst findITerm QN] getNet]] 0 1]
set after   [lindex [chain_loads [[$skipped findITerm QN] getNet]] 0 1]
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[$skipped findITerm SI] getNet]
write_verilog -remove_cells $physical_only $out/${block}_bypass.v
puts "bypass copy: chain [lindex $longest 0] skips [$skipped getName]"
