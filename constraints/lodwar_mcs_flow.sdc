# Lodwar-MCS for the implementation flow: func timing with test_mode and scan_en left free,
# so that the flow also repairs the scan and test paths

set mclk_period 1250
set cfg_clk_period 10000
set host_delay 560
set dfi_delay 500
set dp_delay 500
set reg_delay 4000
set crossing_delay 1250
set mclk_scan_delay 500
set cfg_clk_scan_delay 4000

# The flow reads a copy of this file from its results, so it names the project's folder
if {[info exists ::env(LODWAR_CONSTRAINTS)]} {
  source [file join $::env(LODWAR_CONSTRAINTS) lodwar_mcs_common.sdc]
} else {
  source [file join [file dirname [info script]] lodwar_mcs_common.sdc]
}

# Test controls, at the scan ports' share of mclk
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$at_mclk -max $mclk_scan_delay $test_inputs
set_input_delay {*}$at_mclk -min 0 $test_inputs
set_input_delay {*}$at_cfg_clk -max $mclk_scan_delay -add_delay $test_inputs
set_input_delay {*}$at_cfg_clk -min 0 -add_delay $test_inputs

# scan_en and test_mode change only in scan test, where mclk runs at the 10 ns shift period and
# sign-off times them in mode shift. Here they would be timed against 1.25 ns, or against the
# one-period bound between the clocks when launched by cfg_clk, and steer the timing-driven
# placer and the repair toward the scan-enable tree. Their paths into mclk registers get eight
# mclk periods instead, and hold stays on the launch edge. The same holds for their paths into
# cfg_clk registers, which the one-period bound between the clocks would otherwise catch.
set_max_delay [expr {8 * $mclk_period}] -ignore_clock_latency -from $test_inputs -to [get_clocks mclk]
set_max_delay [expr {8 * $mclk_period}] -ignore_clock_latency -from $test_inputs -to [get_clocks cfg_clk]

# Asynchronous inputs.
# Both resets are asserted asynchronously and released through their own synchronizers,
# and dfi0_init_complete and dfi1_init_complete enter through two-flop synchronizers.
# Each gets a nominal delay on the clock that samples it and a bound of one mclk period from
# the pin. Their hold and removal checks stay, because in shift the tester drives them on
# the sampling clock with no delay, and the propagated tree then needs hold buffers there.
set_input_delay {*}$at_mclk 0 [get_ports {mclk_rst_n dfi0_init_complete dfi1_init_complete}]
set_input_delay {*}$at_cfg_clk 0 [get_ports cfg_rst_n]
set async_inputs [get_ports {mclk_rst_n cfg_rst_n dfi0_init_complete dfi1_init_complete}]
# One mclk period from the pin to the first synchronizer stage
set_max_delay $crossing_delay -ignore_clock_latency -from $async_inputs
