# ----------------------------------------------------------------------------
# net_wires.tcl : routed and guided wire of one net
# ----------------------------------------------------------------------------

# Routed length per metal layer (um) and vias per cut layer, as a dict
# keyed by layer name, from the net's drawn wire
proc routed_wire {db_net} {
    set wire [$db_net getWire]
    set totals {}
    if {$wire eq "NULL"} { return $totals }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set step [expr {(abs([lindex $point 0] - [lindex $last 0]) \
                               + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                if {[dict exists $totals $layer]} { set step [expr {$step + [dict get $totals $layer]}] }
                dict set totals $layer $step
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict incr totals [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            dict incr totals [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
            set layer [[$decoder getLayer] getName]
        }
    }
    return $totals
}

# Global-route length per metal layer (um), in the order of the names given
proc guided_lengths {db_net layers} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths [grt::route_layer_lengths $db_net]
    set tech [ord::get_db_tech]
    return [lmap name $layers { expr {[lindex $lengths [[$tech findLayer $name] getNumber]] / double($dbu)} }]
}
