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

# Hold repair inserts BUFx2 in RVT, the slowest buffer of unit drive or
# more, and no other buffer. The kit's delay cells, HB1xp67 to HB4xp67,
# are sub-unit drives and stay barred with the rest.
set hold_cells   {BUFx2_ASAP7_75t_R}
set buffer_cells [dict keys [dict filter $kit_cells key {BUF*}]]
set hold_barred  [lmap name $buffer_cells { expr {$name in [concat $hold_cells $layout_dont_use] ? [continue] : $name} }]

# SLVT cells stay at most a quarter of all cells, which make slvt checks.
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
set synchroniser_heads *_sync.first_stage*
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
# Spare cells
# ----------------------------------------------------------------------------

# Groups for a later change of function in metal alone. Every input is
# tied low and no output is loaded. The flop hangs on an ungated core_clk
# leaf and joins the scan chains like any other.
set spare_prefix  spare_
set spare_clock   core_clk
set spare_cells {
    tie     TIELOx1_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    buf_0   BUFx2_ASAP7_75t_R
    buf_1   BUFx2_ASAP7_75t_R
    flop    SDFHx1_ASAP7_75t_R
}

# Every logic cell must have a group within 30 um. A lattice of 38 um
# leaves no point of the core more than 27 um from a lattice point, the
# half diagonal. Lattice points inside a macro move to row space within
# 19 um, or are dropped, and groups are then added until every 2 um sample
# of the row area lies within 27 um of a group centre. The 3 um left over
# covers a group's own length and a cell's distance from its sample.
set spare_pitch_um        38.0
set spare_design_reach_um 27.0
set spare_sample_um       2.0
set spare_search_um       19.0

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

# Share of each layer's tracks that global routing leaves to the detailed
# router. M2 to M4 hold the cells' and the macros' pins and keep the kit's
# quarter. M5 to M7 carry through wires and via landings only, and the
# grid's straps already take 7% of M6 and M7 ahead of any adjustment. With
# a quarter on every layer, R11's global route overflowed by 541 tracks,
# 126 of them on M6.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.10}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# Per-layer R (kohm/um) and C (fF/um) for placement and global-route
# estimates, fitted in one step by least squares to sign-off's extraction
# of the detailed route of run R44, the first 1,200 MHz layout: make
# fit-rc, which extracts the route with flow/lib/extract.tcl as sign-off
# does and fits every net against its routed length on each layer and its
# vias (scripts/fit_rc.tcl, scripts/fit_rc.py). No scale stands on them.
# Vias and M1 keep the kit's values, which the fit matched within 1%.
set layer_rc {
    M2  2.9707e-02 1.9883e-01
    M3  3.1299e-02 1.3776e-01
    M4  1.8041e-02 1.8481e-01
    M5  1.8993e-02 1.5107e-01
    M6  1.1877e-02 1.5380e-01
    M7  1.2506e-02 1.5442e-01
}

# Placement estimates, from the same fit: extracted totals over routed
# length of the signal nets and of the clock nets.
set signal_wire_rc {2.5010e-02 1.7146e-01}
set clock_wire_rc  {2.5438e-02 1.4686e-01}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Longest wire left unbuffered. Pipe 1 straddles the bands, so its bank
# mux takes SRAM read data from both: R15 left one such 200 um wire from
# the south band unbuffered, and it took 450 ps at SS. A wire of 100 um on
# M2 or M3 costs about 30 ps by Elmore on the fitted values.
set max_wire_length_um 100

# Cells fill about a quarter of the rows left between the macros, so the
# target local density is what keeps clusters apart, not the fill. At 0.60
# the global route of R25 overflowed by 17 tracks after its repair, at
# single gcell edges in the middle of the spine; at 0.50, by 4 (R27), for
# 14 ps of setup slack on the ECO stage's extraction.
set place_density 0.50

# The placer's second pass swells cells where the global route's demand
# passes this share of capacity. At the default of 1.0 the repairs that
# follow left single gcell edges one track over, and at 0.9 the route
# stage's own global route left one M6 edge one track over (R32).
set place_route_target 0.85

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

# Hold is not mended after the tree. Ends with this much hold there are
# held to sign-off by make check-margins.
set cts_hold_margin_ps      8

# Global route. The detailed route lost 2.9 ps of setup (+20.8 to +17.9)
# on extracted wires in R08.
set route_setup_margin_ps   5

# Scan enable. Sign-off read 0.467 ns of slew at SE pins where the
# placement estimate gave under 0.32 ns (R09), so its repair after the
# tree and after global route keeps a fifth of the limit in hand.
set scan_enable_slew_margin_pct 20

# ECO on the extracted route. R11's route read -1.8 ps of setup at SS on
# an SRAM read-data path that global route had at +32.4 ps, so setup is
# mended with the global route's 5 ps.
set eco_setup_margin_ps     5

# Hold is mended here, on the extraction that sign-off reads, in every
# round. On R29 its 20 worst ends read within 0.05 ps of sign-off, where the
# global route's estimate had drifted by up to 11.2 ps from sign-off at
# 8,482 ends within 25 ps of their hold, so a margin at global route would
# have had to pad every end under 12 ps. With 1 ps, sign-off read +0.3 ps
# where the round read +1.1 ps (R32), so the margin is 2 ps. Rounds after
# the first mend the ends that the first round's own wires leave short, on
# that round's layout extracted as sign-off does; up to three in all.
set eco_hold_margin_ps      2.0
set eco_hold_rounds         3
