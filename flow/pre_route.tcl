# Slew repair on the final global route, ahead of detailed routing. The global-route stage's
# third round repairs setup and hold only, and on r20's final global route six nets still read
# over the 320 ps slew limit (worst 451 ps on net33910), while detailed routing only makes long
# nets slower. The round below adds repair_design to a small repair of setup and hold, and
# routes its changes incrementally.
source [file join [file dirname [info script]] repair.tcl]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -global_routing
puts "Route: before the slew repair, [sta::max_slew_violation_count] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -verbose -slew_margin 10 -cap_margin 10
lodwar_repair global_routing 5 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_route.rpt

estimate_parasitics -global_routing
puts "Route: after the slew repair, [sta::max_slew_violation_count] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min
report_tns
