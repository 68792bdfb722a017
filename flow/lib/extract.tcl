# ----------------------------------------------------------------------------
# extract.tcl : sign-off extraction of a layout, in OpenROAD
# ----------------------------------------------------------------------------

# The layout tool's own extractor gave 7.5% more capacitance than
# sign-off's on the same layout (R24), which read hold 6.5 ps better than
# sign-off did (R13). This script extracts as sign-off does and writes
# one SPEF for each name in SPEFS.
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# The technology LEF gives the vias no resistance, so each cut takes the
# kit's value, as at sign-off.
set channel [open $kit_dir/setRC.tcl]
foreach {- layer kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}
close $channel

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# The kit's rules hold one RC model, which sign-off takes for the slow and
# the fast corner alike.
foreach spef $::env(SPEFS) { write_spef $spef }
