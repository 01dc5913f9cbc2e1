# Lodwar-MCS, mode func

set mclk_period 1250
set cfg_clk_period 10000
set host_delay 560
set dfi_delay 500
set dp_delay 500
set reg_delay 4000
set crossing_delay 1250

# Scan ports stay timed in func at the same 40% share of their clock as in shift
set mclk_scan_delay 500
set cfg_clk_scan_delay 4000

# Test mode off: resets go through their synchronizers and clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# Scan enable off: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lodwar_mcs_common.sdc]

# Asynchronous inputs.
# Both resets are asserted asynchronously and released through their own synchronizers,
# and dfi0_init_complete and dfi1_init_complete enter through two-flop synchronizers.
# Each gets a nominal delay on the clock that samples it, a bound of one mclk period from
# the pin, and no hold check.
set_input_delay {*}$at_mclk 0 [get_ports {mclk_rst_n dfi0_init_complete dfi1_init_complete}]
set_input_delay {*}$at_cfg_clk 0 [get_ports cfg_rst_n]
set async_inputs [get_ports {mclk_rst_n cfg_rst_n dfi0_init_complete dfi1_init_complete}]
# One mclk period from the pin to the first synchronizer stage
set_max_delay $crossing_delay -ignore_clock_latency -from $async_inputs
# No hold check on an input that has no clock outside the block
set_false_path -hold -from $async_inputs
