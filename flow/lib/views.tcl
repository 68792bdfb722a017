# ----------------------------------------------------------------------------
# views.tcl : hand-off LEF and timing view of one corner
# ----------------------------------------------------------------------------

# With several corners loaded, a timing view takes the slow clock-to-output
# at the fast corner too, so each corner is written in a session of its own.
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(FINAL)/$block_name.odb

# The driving cell names the slow library, and a timing view would count
# it into every arc, so the view is written from the constraints without it.
set channel [open constraints/func.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
close $channel
set view_sdc $stage_dir/func_${corner}.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL)/$block_name.spef

write_timing_model -library_name ${block_name}_$corner $stage_dir/${block_name}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef $stage_dir/$block_name.lef }
