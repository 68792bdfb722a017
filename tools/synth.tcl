# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for rxd
# ----------------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source flow/$::env(BLOCK)/setup.tcl

set_thread_count $threads
read_liberty {*}$synth_libs
set_dont_use $synth_dont_use
set_tie_cells -low [lrange $tie_cells 2 3] -high [lrange $tie_cells 0 1]

# Registers keep their names and polarity, so that sign-off's register
# matching against the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $block -parameter PIPES=$pipes {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$block.v
write_register_record $out_dir/registers.tsv
report_cell_usage   > $out_dir/cells.rpt
report_design_area  > $out_dir/area.rpt
report_results      > $out_dir/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_wns          > $out_dir/wns.rpt
report_tns          > $out_dir/tns.rpt
