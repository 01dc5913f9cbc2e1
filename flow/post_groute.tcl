# Setup and hold repair on global-route parasitics, with the same capped hold repair as after
# the tree. The stock round (SKIP_INCREMENTAL_REPAIR = 0) has no cap. Incremental global routing
# starts ahead of the repair, so that each net the repair changes is routed again before its
# parasitics are read. Started after it, as up to r17's first global route, the repair judged
# changed nets on their old routes, and setup fell from +7.3 ps to -150.5 ps once they were
# routed, with a 106 um net of 57 fF on the worst path. A second round repairs what the first
# one's legalization moved, and a third, for setup and hold only, what the second one's did.
#
# Incremental routing reroutes only the changed nets, so it cannot move others out of the way,
# and in r17's second global route it ended the first round with overflow (GRT-0116). Such a round
# is followed by a full global route, which stops the stage if it cannot clear the overflow. The
# router writes no congestion report for an incremental route, and with -allow_congestion it
# only warns (GRT-0115), so r18 went on to detailed routing with overflow of unknown size. The
# error is therefore caught instead.
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] split_clock_nets.tcl]
proc route_changed_nets {round} {
  if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt} message]} {
    if {[string first GRT-0116 $message] < 0} {
      error $message
    }
    puts "Global-route repair: round $round ended with overflow, routing every net again"
    global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_full_$round.rpt
  }
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  puts "Global-route repair, round $round"
  report_worst_slack -max
  global_route -start_incremental
  if {$round <= 2} {
    split_clock_leaves 45.0 groute$round
    repair_design -verbose -slew_margin 10 -cap_margin 10
  }
  lodwar_repair global_routing 5 1
  detailed_placement
  route_changed_nets $round
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
