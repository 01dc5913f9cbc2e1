# Timing ECO on the routed database: the misses that detailed routing leaves are repaired on
# extracted parasitics, and only the nets whose pins were added, removed or moved are routed
# again. Run by flow/flow.mk (make fix) with FIX_DB_IN, FIX_DB_OUT, FIX_REPORTS, LODWAR_SDC,
# DONT_USE_CELLS, HOLD_SLACK_MARGIN and FLOW_HOME in the environment.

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

read_db $::env(FIX_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(LODWAR_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics of the routed nets.
# extract_parasitics fills the extraction database only, so timing sees the result through a
# SPEF file, read for each corner on its own.
define_process_corner -ext_model_index 0 X
proc annotate_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner WC $spef
  read_spef -corner BC $spef
}
annotate_extracted $::env(FIX_REPORTS)/fix_before.spef
puts "Fix: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Pins of every signal net before the repair, to find the nets to route again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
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

# Wires of the nets whose pins changed or moved are taken up; new nets have none
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Fix: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(FIX_REPORTS)/congestion_fix.rpt
detailed_route -output_drc $::env(FIX_REPORTS)/fix_drc.rpt -verbose 1
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Timing as the repair left it, on fresh extraction
annotate_extracted $::env(FIX_REPORTS)/fix_after.spef
puts "Fix: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(FIX_DB_OUT)
write_sdc [file rootname $::env(FIX_DB_OUT)].sdc
