# ----------------------------------------------------------------------------
# clock.tcl : clock trunk and tree settings of rxd
# ----------------------------------------------------------------------------

# LVT tree cells. BUFx12 drives the trunk and the tree's upper levels.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set trunk_buffer      BUFx12_ASAP7_75t_L

# Registers on port paths must sit within 30 ps of the mean arrival.
set clock_max_skew_ps 30

# ----------------------------------------------------------------------------
# core_clk trunk
# ----------------------------------------------------------------------------

# The core_clk pin stands at the mouth of the south band's message-context
# channel, and the sinks are centred on the spine above it. Two buffers
# carry the clock up that channel: one at the pin, one in the middle of
# the spine, where the tree builder then roots its tree. Buffers and nets
# take different names, since a SPEF node of a net named like an instance
# reads as that instance's pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm core_clk]
set root  [$port getNet]
lassign [$port getFirstPinLocation] found pin_x pin_y

set south_top    0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *g_mc* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set mouth_y [expr {[[$block getCoreArea] yMin] + 3 * $dbu}]

set master [[ord::get_db] findMaster $trunk_buffer]
set driver $root
set index 0
foreach y [list $mouth_y $spine_y] {
    set inst [odb::dbInst_create $block $master core_clk_trunk_buffer_$index]
    set net  [odb::dbNet_create $block core_clk_trunk_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver
    [$inst findITerm Y] connect $net
    $inst setLocation $pin_x $y
    $inst setPlacementStatus PLACED
    set driver $net
    incr index
}
foreach iterm [$root getITerms] {
    if {[[$iterm getInst] getName] eq "core_clk_trunk_buffer_0"} continue
    $iterm disconnect
    $iterm connect $driver
}
detailed_placement
set_dont_touch [get_cells core_clk_trunk_buffer_*]

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Paths out of the SRAMs are the block's tightest (+21.8 ps setup at SS in
# R10) and their hold has 104 ps to spare at FF. Paths into them have
# 230 ps of setup to spare but need 50 ps of hold, which took thousands of
# hold cells. Each SRAM clock pin is therefore built 40 ps ahead of the
# register tree.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "lib_pin_name == clk"]
set clock_pin_latencies [list $sram_clock_pins -40]
