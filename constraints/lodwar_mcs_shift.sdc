# Lodwar-MCS, mode shift: scan shift and slow capture at 100 MHz

set mclk_period 10000
set cfg_clk_period 10000
set host_delay 4000
set dfi_delay 4000
set dp_delay 4000
set reg_delay 4000
set crossing_delay 1250
set mclk_scan_delay 4000
set cfg_clk_scan_delay 4000

# Test mode on: resets bypass their synchronizers and the clock gates are open. Scan enable
# stays a timed input, so that this one mode covers shift and the slow capture cycle.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] lodwar_mcs_common.sdc]

# Scan enable reaches both domains
set_input_delay {*}$at_mclk -max 4000 [get_ports scan_en]
set_input_delay {*}$at_mclk -min 0 [get_ports scan_en]
set_input_delay {*}$at_cfg_clk -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$at_cfg_clk -min 0 -add_delay [get_ports scan_en]

# The tester drives scan enable once for both domains and holds it through the shift period,
# so its paths into either clock's registers are bounded by that period, in place of the
# one-period bound of functional crossings between the clocks
set_max_delay $mclk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mclk]
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]

# In test mode the resets bypass their synchronizers, and the tester drives them and the
# DFI init inputs like any other input of their clock
set_input_delay {*}$at_mclk -max 4000 [get_ports {mclk_rst_n dfi0_init_complete dfi1_init_complete}]
set_input_delay {*}$at_mclk -min 0 [get_ports {mclk_rst_n dfi0_init_complete dfi1_init_complete}]
set_input_delay {*}$at_cfg_clk -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$at_cfg_clk -min 0 [get_ports cfg_rst_n]
