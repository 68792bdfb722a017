# ----------------------------------------------------------------------------
# drive_strength.tcl : sub-unit drive cells of a layout
# ----------------------------------------------------------------------------

# tclsh scripts/drive_strength.tcl LAYOUT, where LAYOUT is a DEF or a Verilog
# netlist, with BLOCK and FLOW_HOME set as for the flow. The setup bars
# every sub-unit drive from synthesis and repair, hold repair and the spare
# groups included, so none may stand in the layout. Taps, fill and decap
# cells carry no logic and are left out.

source flow/$::env(BLOCK)/setup.tcl
source scripts/layout_masters.tcl

set layout  [lindex $argv 0]
set masters [layout_masters drives $layout]

set found {}
set count 0
set cells 0
dict for {master number} $masters {
    if {$master in $physical_only || $master in $macro_names} continue
    incr cells $number
    if {$master in $sub_unit} {
        lappend found "$master $number"
        incr count $number
    }
}
if {$cells == 0} {
    puts "FAIL drives: no cells in $layout"
    exit 1
}
if {$count > 0} {
    puts "FAIL drives: $count sub-unit drive cells of $cells standard cells in $layout: [join [lrange [lsort $found] 0 4] {, }]"
    exit 1
}
puts "PASS drives: no sub-unit drive cell among the $cells standard cells of $layout"
