# Setup and hold repair on global-route parasitics, with the same capped hold repair as after
# the tree. The stock round (SKIP_INCREMENTAL_REPAIR = 0) has no cap. In r09 one round met setup,
# but once its cells were placed and their nets routed, setup read -108.8 ps, since the repair
# had judged its new nets by estimate. A second round repairs on the routes of the first.
source [file join [file dirname [info script]] repair.tcl]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  puts "Global-route repair, round $round"
  report_worst_slack -max
  repair_design_helper
  lodwar_repair global_routing 5 1
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
