# Setup and hold repair on global-route parasitics in one incremental round, with the same capped
# hold repair as after the tree. The stock round (SKIP_INCREMENTAL_REPAIR = 0) has no cap.
source [file join [file dirname [info script]] repair.tcl]
estimate_parasitics -global_routing
repair_design_helper
lodwar_repair global_routing 5 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
