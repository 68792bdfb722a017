# ----------------------------------------------------------------------------
# setup.tcl : kit, cell choice and margins of rxd
# ----------------------------------------------------------------------------

set block        rxd
set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set pipes        [expr {[info exists ::env(PIPES)] ? $::env(PIPES) : 4}]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set tech_lef     $kit_dir/lef/asap7_tech_1x_201209.lef
set macro_names  {fakeram_256x128 fakeram_256x64}
set macro_lefs   [lmap name $macro_names { string cat $kit_dir/lef/$name.lef }]
set macro_libs   [lmap name $macro_names { string cat $kit_dir/lib/NLDM/$name.lib }]

set vt_tags      {LVT L RVT R SLVT SL}
set synth_vts    {LVT RVT}
set layout_vts   {LVT RVT SLVT}

proc kit_libs {corner vts} {
    set files {}
    foreach vt $vts {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
        }
        lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set cell_lefs [lmap vt $layout_vts { string cat $kit_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef }]

# Each list ends with the macros, because the first file sets the units.
set slow_libs    [concat [kit_libs SS $layout_vts] $macro_libs]
set fast_libs    [concat [kit_libs FF $layout_vts] $macro_libs]
set synth_libs   [concat [kit_libs SS $synth_vts] $macro_libs]

# ----------------------------------------------------------------------------
# Cells barred from use
# ----------------------------------------------------------------------------

# name -> LEF class of every cell in the installed LEFs
proc lef_classes {files} {
    set classes {}
    foreach file $files {
        set channel [open $file]
        set name ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^MACRO\s+(\S+)} $line -> name]} continue
            if {$name ne "" && [regexp {^\s+CLASS\s+([^;]+);} $line -> class]} {
                dict set classes $name [string trim $class]
                set name ""
            }
        }
        close $channel
    }
    return $classes
}

set kit_cells    [lef_classes $cell_lefs]
set physical_only {}
set sub_unit     {}
foreach {name class} $kit_cells {
    if {$class in {{CORE SPACER} {CORE WELLTAP}}} { lappend physical_only $name }
    if {[regexp {x0?p[0-9]+_ASAP7} $name] && ![regexp {^(FILLER|DECAP|TAPCELL)} $name]} { lappend sub_unit $name }
}

# Flip-flops other than DFFHQN have no scan twin with the same pins, so
# the scan swap after the floorplan could not reach them.
set no_scan_twin [dict keys [dict filter $kit_cells key {DFFHQx4_*} {DFFASRHQN*} {DFFL*} {DHL*} {DLL*}]]
set scan_cells   [dict keys [dict filter $kit_cells key {SDF*}]]
set slvt_cells   [dict keys [dict filter $kit_cells key {*_ASAP7_75t_SL}]]

set synth_dont_use  [lsort -unique [concat $physical_only $sub_unit $no_scan_twin $scan_cells]]
set layout_dont_use [lsort -unique [concat $sub_unit $no_scan_twin]]

# Repair may take SLVT cells, up to this share of all cells.
set slvt_cap_pct 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_masters  [dict keys [dict filter $kit_cells key {SDFH*}]]
set scan_enable   scan_en
set scan_inputs   scan_in
set scan_outputs  scan_out

# Chains by clock port. The ring registers fill one chain, so that no
# chain mixes clocks and none needs a lockup latch.
set scan_domains {
    core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    ring_clk {15}
}

# ----------------------------------------------------------------------------
# Rows, taps, layers
# ----------------------------------------------------------------------------

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set tie_cells     {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set fill_cells    [lsort [dict keys [dict filter $kit_cells key {FILLER*} {DECAP*}]]]

# Kit rule is 30 um from a tap along each well. Taps every 25 um in a
# checkerboard leave every site within 13 um.
set tap_distance  25

# M1 holds the cells' own pins, so the router starts at M2.
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set grid_layers   {M8 M9}

# Global routing leaves a quarter of each layer's tracks to the detailed
# router, as the kit's own setting does.
set route_layer_adjustment 0.25

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# Per-layer R (kohm/um) and C (fF/um) for placement and global-route
# estimates, fitted by scripts/fit_rc.tcl to the extraction of run R09
# (9,245 signal and 865 clock nets of 50 um or more, global-route lengths
# against extracted totals). Vias and M1 keep the kit's values.
set layer_rc {
    M2  4.7909e-02 2.5006e-01
    M3  3.0411e-02 1.2864e-01
    M4  2.3720e-02 1.8454e-01
    M5  2.2077e-02 1.6243e-01
    M6  1.4487e-02 1.6022e-01
    M7  1.8618e-02 1.4344e-01
}

# Placement estimates, from the same fit: extracted totals over routed
# length of those signal nets and of those clock nets.
set signal_wire_rc {2.7148e-02 1.8491e-01}
set clock_wire_rc  {2.9336e-02 1.5173e-01}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells fill about a quarter of the rows left between the macros, so the
# target local density is what keeps clusters apart, not the fill.
set place_density 0.60

# ----------------------------------------------------------------------------
# Margins by stage
# ----------------------------------------------------------------------------

# Figures are those of run R08, worst endpoint at each stage, both corners.

# Placement, ideal clocks. The tree then took the worst setup from +44.5
# to -23.4 ps before its repair, worst at an output port (res1_data[13]),
# whose budget counts from the tree's mean arrival only once it is built.
set place_setup_margin_ps   20

# Clock tree. Global route read the worst setup 26 ps below the tree
# (+37.7 to +11.5 ps before repair), and sign-off read +32.6 ps at SS.
set cts_setup_margin_ps     15

# Hold after the tree read +8.0 ps, and sign-off +8.8 ps at FF.
set cts_hold_margin_ps      8

# Global route. The detailed route lost 2.9 ps of setup (+20.8 to +17.9)
# and 4.0 ps of hold (+9.2 to +5.2) on extracted wires.
set route_setup_margin_ps   5
set route_hold_margin_ps    6

# ECO on the extracted route. Sign-off read 1.0 ps less hold than the ECO
# stage (+9.8 to +8.8 ps), because it extracts afresh after fill.
set eco_hold_margin_ps      5
