# Libraries, procedures and constraints shared by the ECO revision's sessions

set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
source $eco_dir/timing.tcl
source $flow_dir/routed_session.tcl
source $flow_dir/vt_swaps.tcl
source $eco_dir/cells.tcl

set reports $::env(ECO_REPORTS)
set repaired_db [file rootname $::env(ECO_DB_OUT)]_repaired.odb
set routed_db [file rootname $::env(ECO_DB_OUT)]_routed.odb
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]

# Routing settings stay out of a session that swaps cells on kept wires: they register the global
# router's callbacks, through which a swap marks the cell's nets for routing again. In r23 that
# took up the wires of 94 nets, and in a session that had not routed the swap crashed there.
proc open_eco_db {db} {
  read_db $db
  set ::clock_tree_built 1
  read_sdc $::env(LODWAR_SDC)
  read_sdc $::eco_dir/lodwar_mcs_eco.sdc
  source $::flow_dir/parasitics.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
