# Timing ECO on the routed database: the misses that detailed routing leaves are repaired on
# extracted parasitics, and the design is routed again on its guides. Run by flow/flow.mk
# (make fix). With FIX_RESUME=1 it starts from the repaired database that an earlier run saved
# ahead of detailed routing.

source [file join [file dirname [info script]] routed_session.tcl]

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
  annotate_routed $spef
}

# Wires are routed again either all on their guides (FIX_ROUTE=all), or only for the nets
# whose pins changed (FIX_ROUTE=changed). A change of Vt alone keeps the cell's layout, so it
# needs no routing, and FIX_ROUTE=vt repairs setup, slew and hold by Vt swaps alone.
# FIX_ROUTE=repeaters adds repeaters for far loads over the slew limit ahead of the Vt swaps,
# and routes their nets.
set route_mode $::env(FIX_ROUTE)
# Buffers that took a delay cell over their own wires, with their former masters
set wire_kept_swaps {}
proc footprint {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::wire_kept_swaps [$inst getName]]} {
    set master [dict get $::wire_kept_swaps [$inst getName]]
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return [list $name {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[footprint [$iterm getInst]]]
  }
  return [lsort $pins]
}

if {!$resume} {
  # Fill cells leave room for the repair and come back afterwards. They go before the
  # parasitics are read, since the repair stops with EST-0104 (inconsistent parasitics state)
  # when cells are removed after that.
  remove_fillers
  annotate_extracted $::env(FIX_DB_IN) $::env(FIX_REPORTS)/fix_before.spef
  puts "Fix: before repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  set cells_before {}
  set footprints_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set footprints_before [$inst getName] [footprint $inst]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
  }

  # The HB delay cells serve hold repair only. Taken as wire repeaters in r12, an HB1xp67
  # drove 32 fF at 520 ps of slew on each of the three worst paths.
  set_placement_padding -global -left 0 -right 0
  set_dont_use [get_lib_cells HB*]
  if {$route_mode in {vt repeaters}} {
    source [file join [file dirname [info script]] vt_swaps.tcl]

    # Far loads over the slew limit get repeaters, whose few nets are routed among the kept
    # wires below. They go in ahead of the Vt swaps, because the first buffer inserted after
    # them stopped with EST-0104 (inconsistent parasitics state) in r19's first attempt.
    if {$route_mode eq "repeaters"} {
      source [file join [file dirname [info script]] far_loads.tcl]
      repeat_far_loads 20.0 mend
    }

    # Vt swaps alone keep every cell's layout, so nothing needs routing. Routing a few hundred
    # changed nets among the kept wires stalled at M1 and M2 spacing in r11 and r12.
    repair_setup_by_vt $::env(FIX_SETUP_MARGIN) $::env(FIX_HOLD_MARGIN)

    # Slew and hold by Vt as well. A slow driver takes the fast flavour, and a cell on a hold
    # path the slower one where 20 ps of setup stays at its output. r15's routed database left
    # 34 pins over the slew limit by at most 25 ps and 7 hold misses of at most 5 ps.
    repair_slew_by_vt
    repair_hold_by_vt $::env(FIX_HOLD_MARGIN) 20
    set wire_kept_swaps [repair_hold_by_delay_cell $::env(FIX_HOLD_MARGIN) 20]
  } else {
    source [file join [file dirname [info script]] split_clock_nets.tcl]
    split_clock_leaves 60.0 fix
    repair_design -verbose
    repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -repair_tns 100 -verbose
    unset_dont_use [get_lib_cells HB*]
    if {[catch {repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
      puts "Fix: hold repair stopped: $message"
    }
  }

  # Unchanged cells stay locked unless every net is routed again
  legalize_new_cells [expr {$route_mode eq "all" ? {} : $cells_before}]
  foreach name [dict keys $wire_kept_swaps] {
    [$block findInst $name] setPlacementStatus PLACED
  }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr changed
    }
  }
  puts "Fix: $changed cells added, moved or resized"

  # Only the nets whose pins were added, removed, moved or resized lose their wires. The router
  # takes a pin of an untouched net beside a changed cell for unreachable (DRT-1231), so the
  # nets of the cells that abut a changed cell in its row are routed again as well.
  set unroute {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    dict set unroute $name $net
  }
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]
        || ([dict exists $footprints_before $name] && [dict get $footprints_before $name] eq [footprint $inst])} continue
    lappend changed_cells $inst
  }
  foreach other [row_neighbours $changed_cells] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set unroute [$net getName] $net
    }
  }
  if {$route_mode ne "all"} {
    foreach net [dict values $unroute] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Fix: [dict size $unroute] nets to route again"
  }

  if {$route_mode eq "all"} {
    # Every wire is taken up and routed again on the guides, as in the route stage, clock nets
    # included. Routing only the changed nets of a large repair among the old wires stalled at
    # about 1,200 spacing violations on M1 and M2 beside the new cells (r11). r13's first
    # routing, with the clock wires kept, stalled at about 900 of them too, though it also
    # lacked guides for many nets.
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts "Fix: $rerouted routed nets taken up"
  }

  write_db $repaired_db
}

# A repaired database saved with kept wires is routed in full too
if {$route_mode eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The repair runs without incremental global routing, which stopped setup repair with GRT-0703
# (no segment at a pin) once the changed nets were estimated from placement
source [file join [file dirname [info script]] fastroute.tcl]

# A round of Vt swaps alone changes no layout and has nothing to route
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr to_route
  }
}
puts "Fix: $to_route nets to route"
if {$to_route > 0 && $route_mode eq "all"} {
  set unguided [guide_unrouted_nets $::env(FIX_REPORTS)/congestion_fix.rpt]
  puts "Fix: $unguided nets without guides before the global route"
  detailed_route -output_drc $::env(FIX_REPORTS)/fix_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 \
    -verbose 1
} elseif {$to_route > 0} {
  route_taken_up $::env(FIX_REPORTS) Fix
}
if {![design_is_routed]} {
  error "Fix: nets left unrouted"
}
check_antennas -report_file $::env(FIX_REPORTS)/fix_antennas.log

fill_and_connect

write_db $::env(FIX_DB_OUT)
write_sdc [file rootname $::env(FIX_DB_OUT)].sdc

# Timing as the repair left it, on fresh extraction
annotate_extracted $::env(FIX_DB_OUT) $::env(FIX_REPORTS)/fix_after.spef
puts "Fix: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
