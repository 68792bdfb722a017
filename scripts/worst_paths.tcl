# ----------------------------------------------------------------------------
# worst_paths.tcl : worst setup paths by group and worst hold ends, one corner
# ----------------------------------------------------------------------------

# Run by OpenROAD with one corner loaded, as sign-off times each corner in
# a session of its own. The layout tool serves the stage databases, but it
# has no on-chip-variation mode, which sign-off's timing sets:
#   LAYOUT_DB  sign-off's layout/final.def, or a stage's database
#   SPEF       extraction of that corner (sign-off's parasitics/CORNER.spef);
#              left empty for a placed database, which is then timed on the
#              placement estimate with ideal clocks, as the place stage does
#   CORNER     SS or FF
#   STAGE_DIR  folder for the reports
# Writes setup_GROUP.rpt for the groups input, output, macro_from,
# macro_to and register, and hold.rpt, each with input pins shown, so that
# scripts/worst_paths.py can split every path's delay into cells and wires.

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# The libraries are those that sign-off's run read at this corner, named
# in its timing script (SIGNOFF_STA), since it reads its own copies of some;
# for a stage's database, the kit's.
set corner $::env(CORNER)
set libs [concat [kit_libs $corner $layout_vts] $macro_libs]
if {[info exists ::env(SIGNOFF_STA)] && $::env(SIGNOFF_STA) ne ""} {
    set channel [open $::env(SIGNOFF_STA)]
    set found [regexp -line {^set ::so::libs \[list (.*)\]$} [read $channel] -> names]
    close $channel
    if {!$found} { error "no library list in $::env(SIGNOFF_STA)" }
    set libs [lmap name $names { string trim $name \" }]
}
foreach lib $libs { read_liberty $lib }
if {[file extension $::env(LAYOUT_DB)] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(LAYOUT_DB)
} else {
    read_db $::env(LAYOUT_DB)
}
if {$::env(SPEF) ne ""} {
    # The extraction first, as at sign-off: the port budgets count from the
    # registers' mean clock arrival, which the constraints compute as read
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    # As sign-off times: clocks propagated, on-chip variation with the
    # pessimism of common clock paths removed
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
} else {
    source flow/lib/common.tcl
    read_sdc constraints/func.sdc
    set_wire_values
    estimate_parasitics -placement
}

set macros    [get_cells -filter "ref_name =~ fakeram*" *]
set clocks    [get_ports {core_clk ring_clk}]
set inputs    [get_ports -filter "direction == input" [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(core_clk|ring_clk)$}]]
set fields    {input_pins}

proc paths {file args} {
    report_checks -format full -fields $::fields -digits 2 -endpoint_path_count 1 {*}$args > $::stage_dir/$file
}

if {$corner eq "SS"} {
    paths setup_input.rpt      -path_delay max -group_path_count 20  -from $inputs
    paths setup_output.rpt     -path_delay max -group_path_count 20  -to [all_outputs]
    paths setup_macro_from.rpt -path_delay max -group_path_count 20  -from $macros
    paths setup_macro_to.rpt   -path_delay max -group_path_count 20  -to $macros
    paths setup_register.rpt   -path_delay max -group_path_count 400 -from [all_registers] -to [all_registers]
}
paths hold.rpt -path_delay min -group_path_count 20
puts "worst setup [format %.2f [sta::worst_slack -max]] ps, worst hold [format %.2f [sta::worst_slack -min]] ps at $corner"
