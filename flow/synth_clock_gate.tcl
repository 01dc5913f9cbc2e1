# The clock-gate wrapper becomes the kit's ICG, with its test enable on SE.
# The RTL's latch model stays for simulation. The front end gives each instance a module of
# its own, so every copy is retyped to one mapped module.
set icg_wrapper $::env(OBJECTS_DIR)/lodwar_mcs_icg.v
set out [open $icg_wrapper w]
puts $out {module lodwar_mcs_icg (input clk, input enable, input test_enable, output gated_clk);
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule}
close $out
read_verilog -sv $icg_wrapper

set listing [tee -q -s result.string select -list-mod mcs_clock_gate*]
set gates [lsearch -all -inline -glob [split $listing "\n"] {mcs_clock_gate*}]
foreach gate $gates {
  chtype -map $gate lodwar_mcs_icg
  delete $gate
}
puts "Clock gates: [llength $gates] wrapper modules mapped to ICGx1"
hierarchy -check -top $::env(DESIGN_NAME)
