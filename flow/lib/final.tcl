# ----------------------------------------------------------------------------
# final.tcl : antennas, final DEF and netlist
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
load_stage $::env(ECO)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The kit's technology LEF has no antenna rules, so this check is the
# record that none were broken, not a repair.
check_antennas -report_file $stage_dir/reports/antenna.rpt

global_connect
check_placement
write_def $stage_dir/$block_name.def
write_db  $stage_dir/$block_name.odb
write_verilog -remove_cells [concat $fill_cells $physical_only] $stage_dir/$block_name.v
write_sdc $stage_dir/$block_name.sdc

extract_for_timing
hook final
report_stage final
