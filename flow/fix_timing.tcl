# Timing ECO on the routed database: the misses that detailed routing leaves are repaired on
# extracted parasitics, and the design is routed again on its guides. Run by flow/flow.mk
# (make fix). With FIX_RESUME=1 it starts from the repaired database that an earlier run saved
# ahead of detailed routing.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Both corners, macros with their typical view in each
define_corners WC BC
foreach {corner process} {WC SS BC FF} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}

set repaired_db [file rootname $::env(FIX_DB_OUT)]_repaired.odb
set resume [expr {[info exists ::env(FIX_RESUME)] && $::env(FIX_RESUME) eq "1"}]
read_db [expr {$resume ? $repaired_db : $::env(FIX_DB_IN)}]
set ::clock_tree_built 1
read_sdc $::env(LODWAR_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics of the routed nets, from a session of its own, read for each corner
set flow_dir [file dirname [info script]]
proc annotate_extracted {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -exit -no_init $::flow_dir/extract.tcl \
    >@ stdout 2>@ stderr
  read_spef -corner WC $spef
  read_spef -corner BC $spef
}

if {!$resume} {
  annotate_extracted $::env(FIX_DB_IN) $::env(FIX_REPORTS)/fix_before.spef
  puts "Fix: before repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Fill cells leave room for the repair and come back afterwards
  remove_fillers
  source [file join [file dirname [info script]] fastroute.tcl]
  global_route -start_incremental

  source [file join [file dirname [info script]] split_clock_nets.tcl]

  set_placement_padding -global -left 0 -right 0
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 -verbose} message]} {
    puts "Fix: hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr changed
    }
  }
  puts "Fix: $changed cells added, moved or resized"

  # New guides for the nets whose pins were added, removed or moved
  global_route -end_incremental -congestion_report_file $::env(FIX_REPORTS)/congestion_fix.rpt
  write_db $repaired_db
}

# Every signal wire is taken up and routed again on the guides, as in the route stage. Routing
# only the changed nets among the old wires stalled at about 1,200 spacing violations on M1
# and M2 beside the new cells, whose neighbours' wires the router could not move.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "Fix: $rerouted routed nets taken up"
detailed_route -output_drc $::env(FIX_REPORTS)/fix_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 \
  -verbose 1
if {![design_is_routed]} {
  error "Fix: nets left unrouted"
}
check_antennas -report_file $::env(FIX_REPORTS)/fix_antennas.log

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FIX_DB_OUT)
write_sdc [file rootname $::env(FIX_DB_OUT)].sdc

# Timing as the repair left it, on fresh extraction
annotate_extracted $::env(FIX_DB_OUT) $::env(FIX_REPORTS)/fix_after.spef
puts "Fix: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
