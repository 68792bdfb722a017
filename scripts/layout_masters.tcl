# ----------------------------------------------------------------------------
# layout_masters.tcl : instances by master of a DEF or a Verilog netlist
# ----------------------------------------------------------------------------

# layout_masters CHECK LAYOUT returns a dict of master to instance count. A
# line that it can't read, or a component count short of the DEF's own, ends
# the run with a FAIL line of the check CHECK.
proc layout_masters {check layout} {
    if {$layout eq "" || ![file exists $layout]} {
        puts "FAIL $check: no layout '$layout'"
        exit 1
    }
    set masters {}
    set channel [open $layout]
    if {[file extension $layout] eq ".def"} {
        set declared -1
        set read 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^COMPONENTS (\d+)} $line -> declared]} continue
            if {[regexp {^END COMPONENTS} $line]} break
            if {$declared >= 0 && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                dict incr masters $master
                incr read
            }
        }
        if {$read != $declared} {
            puts "FAIL $check: read $read components of the $declared that $layout declares"
            exit 1
        }
    } else {
        # Net names alone on a line continue a bus of a macro's pins.
        set instance_line {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(}
        set other_line    {^\s*($|//|\.|(endmodule|input|output|inout|wire|assign)\M)}
        set bus_line      {^\s*(\\\S+ |[\w\[\]':]+)\s*[,\})]*;?\s*$}
        set number 0
        set in_header 0
        while {[gets $channel line] >= 0} {
            incr number
            if {[regexp {^module\s} $line]} { set in_header 1 }
            if {$in_header} {
                if {[string first ");" $line] >= 0} { set in_header 0 }
                continue
            }
            if {[regexp $instance_line $line -> master]} {
                dict incr masters $master
            } elseif {![regexp $other_line $line] && ![regexp $bus_line $line]} {
                puts "FAIL $check: line $number of $layout not understood: [string range [string trim $line] 0 60]"
                exit 1
            }
        }
    }
    close $channel
    return $masters
}
