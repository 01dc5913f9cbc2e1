# Lodwar-MCS ECO revision: routing of the repaired database

source [file join [file dirname [info script]] session.tcl]
open_eco_db $repaired_db
source $flow_dir/fastroute.tcl
source $reports/eco_base_cells.tcl
set block [ord::get_db_block]

# Unchanged cells as the legalizer keeps them: master and place
set kept {}
dict for {name state} $before {
  dict set kept $name [lrange $state 0 2]
}

if {$route_mode eq "all"} {
  # Every wire is taken up, clock nets included, and the block is routed globally again. The
  # clock tree keeps its cells, places, sinks and non-default rules.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt
  estimate_parasitics -global_routing
  report_corners "ECO constraints, global route"

  # The new routes get the repair that the base gets after its own global route, since they
  # differ from the base's wires on every net. r23 routed them without it and left 28 pins over
  # the slew limit, setup at -28.86 ps and 120 scan-input hold paths under 5 ps, which Vt swaps
  # on the routed wires could not all mend. The registers keep their masters, so that every
  # leaf of the frozen tree keeps its load, and the HB delay cells serve hold repair only. The
  # registers are barred as masters rather than set dont_touch, because the resizer then
  # refuses a buffer on any net that reaches them (RSZ-3006 on a scan enable in r24).
  # The macros and the clock gates lose dont_touch for the same reason (RSZ-3006 at a gate's
  # enable, in r24). The macros are fixed, the gates' masters are barred below, and every
  # unchanged cell is locked for legalization. Clock buffers keep it, since only clock nets,
  # which stay dont_touch, reach them.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
  set_placement_padding -global -left 0 -right 0
  set_dont_use [get_lib_cells {*/DFF* */DHL* */DLL* */SDF* */ICG*}]
  set_dont_use [get_lib_cells HB*]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells HB*]
  if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 1 -verbose} message]} {
    puts "ECO: hold repair stopped: $message"
  }
  legalize_new_cells $kept

  # The incremental route cannot move other nets aside, so overflow there takes a full route
  if {[catch {global_route -end_incremental -congestion_report_file $reports/eco_congestion_repair.rpt} message]} {
    if {[string first GRT-0116 $message] < 0} {
      error $message
    }
    puts "ECO: incremental global route ended with overflow, routing every net again"
    global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion_full.rpt
  }
  estimate_parasitics -global_routing
  report_corners "ECO constraints, global route repaired"
  count_touched $before $standard_cells $clock_cells

  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
  lassign [marker_nets $reports/eco_drc.rpt] markers names
  if {$markers > 0} {
    error "ECO: $markers violations left after detailed routing"
  }
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
} else {
  # Pins where an earlier attempt stopped (ECO_ACCESS_PINS) have their cells' nets taken up
  # ahead of the first attempt
  if {[info exists ::env(ECO_ACCESS_PINS)]} {
    foreach pin_name [regexp -all -inline {\S+} $::env(ECO_ACCESS_PINS)] {
      puts "ECO: $pin_name given, [take_up_cell_of $pin_name] wires of its cell taken up"
    }
  }
  route_taken_up $reports ECO
}

check_antennas -report_file $reports/eco_antennas.log
write_db $routed_db
