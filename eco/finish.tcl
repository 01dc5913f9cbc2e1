# Lodwar-MCS ECO revision: timing on the routed wires, a repair that keeps them, and fill

source [file join [file dirname [info script]] session.tcl]
open_eco_db $routed_db
source $reports/eco_base_cells.tcl
set block [ord::get_db_block]

# Parasitics of the new wires, extracted in a session of their own. Every net must have wires
# here, since a net without them would only be estimated.
set routed_spef [file rootname $routed_db].spef
exec env EXTRACT_DB=$routed_db EXTRACT_SPEF=$routed_spef openroad -exit -no_init $flow_dir/extract.tcl \
  >@ stdout 2>@ stderr
if {![design_is_routed]} {
  error "ECO: nets without wires in $routed_db"
}
annotate_parasitics $routed_spef
report_corners "ECO constraints, routed"

# Setup, slew and hold by Vt swaps, and by HB delay cells that fit a buffer's wires, as in the
# base's timing ECO stage, so that no wire changes. This runs in a session that has never
# routed: in r23 the same repair ran straight after detailed routing, and the resizer took up
# the wires of the 94 nets at the cells that it swapped.
repair_setup_by_vt 5 5
repair_slew_by_vt
repair_hold_by_vt 5 20
set delay_cells [repair_hold_by_delay_cell 5 20]
foreach name [dict keys $delay_cells] {
  [$block findInst $name] setPlacementStatus PLACED
}
report_corners "ECO constraints, routed and repaired"
count_touched $before $standard_cells $clock_cells

if {![design_is_routed]} {
  error "ECO: the repair took up wires"
}
fill_and_connect

write_db $::env(ECO_DB_OUT)
write_sdc [file rootname $::env(ECO_DB_OUT)].sdc
