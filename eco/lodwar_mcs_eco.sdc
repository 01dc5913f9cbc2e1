# Lodwar-MCS ECO revision: port budgets over the base constraints of any mode that times
# them at the mclk period (ps). Read after the base SDC, which creates the clocks.

source /opt/signoff/sdc.tcl
set at_mclk [at_mean_arrival mclk]

# Host request and write data, north edge. The readies share the host wires, so they get the
# same budget.
set_input_delay {*}$at_mclk -max 680 [get_ports host_* -filter "direction == input"]
set_output_delay {*}$at_mclk -max 680 [get_ports host_* -filter "direction == output"]

# DFI commands, south edge
set_output_delay {*}$at_mclk -max 625 [get_ports {dfi0_* dfi1_*} -filter "direction == output"]

# Channel 1's write data and read tags, now on the east half of the south edge
set_output_delay {*}$at_mclk -max 560 [get_ports dp1_*]
