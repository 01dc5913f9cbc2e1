# Mode func with the revision's budgets, on a database of the ECO

set eco_dir [file dirname [info script]]
set project_dir [file join $eco_dir ..]
set flow_dir [file join $project_dir flow]
source $eco_dir/timing.tcl
source $flow_dir/routed_session.tcl

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $project_dir/constraints/lodwar_mcs_func.sdc
read_sdc $eco_dir/lodwar_mcs_eco.sdc
source $project_dir/flow/parasitics.tcl

annotate_parasitics $::env(TIMING_SPEF)
report_corners "mode func, [file tail $::env(TIMING_DB)]"

# The interfaces whose budgets the revision raises
foreach corner {WC BC} {
  puts "Ports at $corner"
  report_checks -path_delay max -scenes $corner -format end -from [get_ports host_* -filter "direction == input"]
  report_checks -path_delay max -scenes $corner -format end -to [get_ports host_* -filter "direction == output"]
  report_checks -path_delay max -scenes $corner -format end -to [get_ports {dfi0_* dfi1_*} -filter "direction == output"]
  report_checks -path_delay max -scenes $corner -format end -to [get_ports dp1_*]
}
