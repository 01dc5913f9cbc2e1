# Timing ECO on the routed database: the misses that detailed routing leaves are repaired on
# extracted parasitics, and only the nets whose pins were added, removed or moved are routed
# again. Run by flow/flow.mk (make fix) with FIX_DB_IN, FIX_DB_OUT, FIX_REPORTS, LODWAR_SDC,
# DONT_USE_CELLS, HOLD_SLACK_MARGIN and FLOW_HOME in the environment. With FIX_UNROUTE_PINS
# set, the run starts again from the repaired database that the first run saved ahead of
# detailed routing, and also routes again the nets of the cells that own those pins, or with
# "all" every net on the guides that the database holds.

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
set resume [expr {[info exists ::env(FIX_UNROUTE_PINS)] && [string trim $::env(FIX_UNROUTE_PINS)] ne ""}]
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
if {$resume && [string trim $::env(FIX_UNROUTE_PINS)] eq "all"} {
  # Every signal wire taken up, the guides kept: a full detailed route of the repaired cells
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "Fix: all $rerouted routed nets taken up"
} elseif {$resume} {
  source [file join [file dirname [info script]] fastroute.tcl]
  global_route -start_incremental
  foreach pin [split [string trim $::env(FIX_UNROUTE_PINS)]] {
    if {$pin eq ""} continue
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "Fix: no cell owns $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      puts "Fix: [$net getName] of [$inst getName] taken up"
    }
  }
  global_route -end_incremental
} else {
  annotate_extracted $::env(FIX_DB_IN) $::env(FIX_REPORTS)/fix_before.spef
  puts "Fix: before repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # Pins of every signal net before the repair, to find the nets to route again. A pin counts
  # with its cell's master and location, so a resized cell's nets are routed again too.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $pins]
  }
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
  }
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

  # Wires of the nets whose pins changed or moved are taken up; new nets have none.
  # The router takes a pin of an untouched net beside a changed cell for unreachable (DRT-1231),
  # so the nets of the cells that abut a changed cell in its row are routed again as well.
  set changed {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend changed $inst
    }
  }
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    foreach item [dict get $rows [$box yMin]] {
      lassign $item x0 x1 other
      if {$x1 >= [$box xMin] - $site_width && $x0 <= [$box xMax] + $site_width} {
        dict set near [$other getName] $other
      }
    }
  }
  set unroute {}
  foreach inst [dict values $near] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set unroute [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    dict set unroute $name $net
  }
  set rerouted 0
  foreach net [dict values $unroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "Fix: [llength $changed] cells added, moved or resized, [dict size $near] cells beside them,\
    $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $::env(FIX_REPORTS)/congestion_fix.rpt
  write_db $repaired_db
}

# The router routes every net that has guides, beside its old wires if it has some, so the nets
# that keep their wires give up their guides first
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr kept
  }
}
puts "Fix: $kept nets keep their wires"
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

write_db $::env(FIX_DB_OUT)
write_sdc [file rootname $::env(FIX_DB_OUT)].sdc

# Timing as the repair left it, on fresh extraction
annotate_extracted $::env(FIX_DB_OUT) $::env(FIX_REPORTS)/fix_after.spef
puts "Fix: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
