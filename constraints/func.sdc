# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints of rxd, ps and fF
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 833  [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty is typical only, so its arcs take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Scan is off in this mode, so the enable is held low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# West: headers in, defers out
# ----------------------------------------------------------------------------

set headers [get_ports {hdr0_valid hdr0_data[*] hdr1_valid hdr1_data[*]}]
set_input_delay {*}$core -max 360 $headers
set_input_delay {*}$core -min 0   $headers

set defers [get_ports {dfr0_valid dfr0_data[*] dfr1_valid dfr1_data[*]}]
set_output_delay {*}$core -max 410 $defers
set_output_delay {*}$core -min 0   $defers

# ----------------------------------------------------------------------------
# East: dispatch results and completions
# ----------------------------------------------------------------------------

set results [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]
set_output_delay {*}$core -max 410 $results
set_output_delay {*}$core -min 0   $results

set completions [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core -max 450 $completions
set_output_delay {*}$core -min 0   $completions
set_input_delay  {*}$core -max 450 [get_ports cpl_ready]
set_input_delay  {*}$core -min 0   [get_ports cpl_ready]

# ----------------------------------------------------------------------------
# North: context updates
# ----------------------------------------------------------------------------

set updates [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$core -max 450 $updates
set_input_delay  {*}$core -min 0   $updates
set_output_delay {*}$core -max 450 [get_ports upd_ready]
set_output_delay {*}$core -min 0   [get_ports upd_ready]

# ----------------------------------------------------------------------------
# South: register ring
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 3200 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 3200 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# South: scan ports
# ----------------------------------------------------------------------------

# Chain 15 holds the ring_clk registers and the other chains the core_clk
# ones. The chain ends are timed in this mode too, because the first scan
# input of each chain has no other path.
set core_chains   [lmap i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat "\[$i\]" }]
set core_scan_in  [get_ports [lmap i $core_chains { string cat scan_in $i }]]
set core_scan_out [get_ports [lmap i $core_chains { string cat scan_out $i }]]
set_input_delay  {*}$core -max 450  $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 450  $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

set_input_delay  {*}$ring -max 3200 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 3200 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

# Both resets are asynchronous at their pins and enter a two-stage
# synchroniser, so only a bound of one core_clk period applies.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 833 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The ring handshake and the core reset state cross between the two
# asynchronous clocks through two-stage synchronisers, with the data held
# stable under the request, so each crossing path is bounded to one
# core_clk period and has no hold relation.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
