# Setup repair before the clock tree, on placement parasitics with ideal clocks. Synthesis sized
# the pick loop for area, and the tree, the hold buffers and the port budgets should be built
# on a netlist whose long paths are already repaired. The repair after the tree then only
# follows the real clock.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max
report_tns
