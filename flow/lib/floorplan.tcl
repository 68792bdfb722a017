# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, grid and scan swap
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $block_name
read_constraints

source flow/$block_name/floorplan.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 1
insert_spares

pdngen
write_bump_feeds $stage_dir/bump_feeds.toml

scan_swap
global_connect

hook floorplan
report_stage floorplan
write_stage floorplan
