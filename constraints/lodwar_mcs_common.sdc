# Clocks, drivers, port budgets, crossings and derates shared by every mode (ps, fF).
# The sourcing file sets the periods, the port delays and any case analysis first.

# Clocks
create_clock -name mclk -period $mclk_period [get_ports mclk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_mclk [at_mean_arrival mclk]
set at_cfg_clk [at_mean_arrival cfg_clk]

# Host request and write data, north edge
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$at_mclk -max $host_delay $host_inputs
set_input_delay {*}$at_mclk -min 0 $host_inputs
set_output_delay {*}$at_mclk -max $host_delay $host_outputs
set_output_delay {*}$at_mclk -min 0 $host_outputs

# DFI commands, south edge
set dfi_outputs [get_ports {dfi0_* dfi1_*} -filter "direction == output"]
set_output_delay {*}$at_mclk -max $dfi_delay $dfi_outputs
set_output_delay {*}$at_mclk -min 0 $dfi_outputs

# Write data and read tags, east edge
set dp_outputs [get_ports {dp0_* dp1_*}]
set_output_delay {*}$at_mclk -max $dp_delay $dp_outputs
set_output_delay {*}$at_mclk -min 0 $dp_outputs

# Register port, west edge
set reg_inputs [get_ports reg_* -filter "direction == input"]
set reg_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$at_cfg_clk -max $reg_delay $reg_inputs
set_input_delay {*}$at_cfg_clk -min 0 $reg_inputs
set_output_delay {*}$at_cfg_clk -max $reg_delay $reg_outputs
set_output_delay {*}$at_cfg_clk -min 0 $reg_outputs

# Scan chains 0 to 6 shift on mclk, chain 7 on cfg_clk
set mclk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set mclk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_mclk -max $mclk_scan_delay $mclk_scan_inputs
set_input_delay {*}$at_mclk -min 0 $mclk_scan_inputs
set_output_delay {*}$at_mclk -max $mclk_scan_delay $mclk_scan_outputs
set_output_delay {*}$at_mclk -min 0 $mclk_scan_outputs
set_input_delay {*}$at_cfg_clk -max $cfg_clk_scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$at_cfg_clk -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_cfg_clk -max $cfg_clk_scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$at_cfg_clk -min 0 [get_ports {scan_out[7]}]

# Clock-domain crossings.
# Every path from cfg_clk to mclk ends at a synchronizer's first stage or at a register that
# loads only after the synchronized request has seen its source stable (register address,
# write flag and write data). Setup is bounded to one mclk period so that the handshake's
# settling time holds.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks mclk]
# Hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks mclk]
# The acknowledge returns through a synchronizer into cfg_clk, and the read data is taken from
# the mclk holding register only once that acknowledge is seen, so the same bound applies.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks cfg_clk]
# Hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks mclk] -to [get_clocks cfg_clk]

# On-chip variation. The SRAMs have a typical view only, so they take twice the margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
