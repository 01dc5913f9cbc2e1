# Lodwar-MCS ECO revision on the routed base database

set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
source $eco_dir/timing.tcl
source $flow_dir/routed_session.tcl
source $flow_dir/vt_swaps.tcl

set reports $::env(ECO_REPORTS)
set repaired_db [file rootname $::env(ECO_DB_OUT)]_repaired.odb
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
read_db [expr {$resume ? $repaired_db : $::env(ECO_DB_IN)}]
set ::clock_tree_built 1
read_sdc $::env(LODWAR_SDC)
read_sdc $eco_dir/lodwar_mcs_eco.sdc
source $flow_dir/parasitics.tcl
source $flow_dir/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Each placed cell's master, place and connections, fill aside
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Changes since the base: counts of cells added, removed, resized and moved, the nets whose
# connections changed, and every net of a resized or moved cell
proc compare_cells {before after clock_cells} {
  set counts {added 0 removed 0 resized 0 moved 0}
  set connection_nets {}
  set cell_nets {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      dict for {pin net} [lindex $state 4] { dict set connection_nets $net 1 }
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict incr counts resized
    } elseif {[lrange $old 1 3] ne [lrange $state 1 3]} {
      dict incr counts moved
    } elseif {[lindex $old 4] ne [lindex $state 4]} {
      if {[dict exists $clock_cells $name]} {
        error "ECO: clock cell $name connected differently"
      }
      set old_pins [lindex $old 4]
      set new_pins [lindex $state 4]
      dict for {pin net} $new_pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
          dict set connection_nets $net 1
        }
      }
      dict for {pin net} $old_pins {
        if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
          dict set connection_nets $net 1
        }
      }
      continue
    } else {
      continue
    }
    if {[dict exists $clock_cells $name]} {
      error "ECO: clock cell $name changed"
    }
    dict for {pin net} [lindex $old 4] { dict set cell_nets $net 1 }
    dict for {pin net} [lindex $state 4] { dict set cell_nets $net 1 }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      if {[dict exists $clock_cells $name]} {
        error "ECO: clock cell $name removed"
      }
      dict for {pin net} [lindex $state 4] { dict set connection_nets $net 1 }
    }
  }
  return [dict merge $counts [dict create connection_nets $connection_nets cell_nets $cell_nets]]
}

# Touched cells against the base, at most 3% of its standard cells; returns the changes
proc count_touched {before standard_cells clock_cells} {
  set changes [compare_cells $before [cell_states] $clock_cells]
  set touched 0
  foreach kind {added removed resized moved} {
    incr touched [dict get $changes $kind]
  }
  set touched_percent [expr {100.0 * $touched / $standard_cells}]
  puts [format "ECO: touched cells %d (%d added, %d removed, %d resized, %d moved) of %d standard cells, %.2f%%" \
    $touched {*}[lmap kind {added removed resized moved} {dict get $changes $kind}] $standard_cells $touched_percent]
  if {$touched_percent > 3.0} {
    error "ECO: touched cells over 3% of the standard cells"
  }
  return $changes
}

# A cell's master, place and orientation, with the master's Vt flavour left out
proc layout_of {state} {
  regsub {_ASAP7_75t_(L|R|SL)$} [lindex $state 0] {} master
  return [lreplace $state 0 0 $master]
}

if {!$resume} {
  # Pins of channel 1's data path move, and their nets lose their wires
  source $eco_dir/pins.tcl
  foreach name $moved_ports {
    set net [[$block findBTerm $name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Clock tree: every clock net, every cell that drives one and the tree's dummy loads. They are
  # marked dont_touch in the database, because get_cells does not find names with escaped
  # brackets.
  set clock_nets {}
  set clock_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set clock_nets [$net getName] 1
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || (![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock])} {
        dict set clock_cells [$inst getName] 1
        $inst setDoNotTouch 1
      }
    }
  }
  puts "ECO: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells set dont_touch"

  # SRAMs stay where they are
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
    }
  }

  # Fill cells leave room for the repair and come back after routing. They go before the
  # parasitics are read, because the repair stops with EST-0104 (inconsistent parasitics
  # state) when cells were removed after that.
  remove_fillers

  annotate_parasitics $::env(ECO_SPEF)
  report_corners "ECO constraints, dp1 pins moved, before repair"

  set before [cell_states]
  set standard_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} {
      incr standard_cells
    }
  }

  # With ECO_REPAIR=vt (the default) the repair swaps Vt alone, for setup, slew and hold, so every
  # cell keeps its layout and only the moved ports' nets are routed again. On r15's database
  # the revision's budgets left setup at +24.1 ps on the flow's extraction, with estimates for
  # the moved nets, and hold at -3.5 ps, as in the base.
  set repair_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "vt"}]
  if {$repair_mode eq "vt"} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap -verbose
    repair_slew_by_vt
    repair_hold_by_vt 5 20
    repair_hold_by_delay_cell 5 20
  } else {
    # Repair on extracted parasitics. The repair estimates every net that it changes, and every
    # net at a cell that it resizes, by a Steiner tree, which read 38 ps better than extraction of
    # the unchanged wires on the r10 database. Setup repair therefore runs in rounds, and the
    # parasitics are read again after each, with the nets whose connections changed taken up.
    # The margin covers the change that routing every signal net again brings to each path, as
    # in the base's timing ECO stage.
    # The HB delay cells serve hold repair only, as in the base's timing ECO stage
    set_placement_padding -global -left 0 -right 0
    set_dont_use [get_lib_cells HB*]
    repair_design -verbose
    set previous -1.0
    for {set round 1} {$round <= 8} {incr round} {
      repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -verbose
      take_up [dict keys [dict get [compare_cells $before [cell_states] $clock_cells] connection_nets]]
      annotate_parasitics $::env(ECO_SPEF)
      set worst [sta::worst_slack_cmd max]
      puts [format "ECO: setup round %d, worst slack %.2f ps" $round [expr {$worst * 1e12}]]
      if {$worst >= 0 || $worst <= $previous} break
      set previous $worst
    }

    # Hold is repaired to 5 ps rather than the flow's 15 ps, because only the changed nets carry
    # estimates here. On the r10 database the flow's margin took 3,409 buffers (2.3% of the
    # standard cells) for endpoints that already met hold.
    set hold_margin 5
    unset_dont_use [get_lib_cells HB*]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
      puts "ECO: hold repair stopped: $message"
    }

    # New and resized cells legalized
    set kept {}
    dict for {name state} $before {
      dict set kept $name [lrange $state 0 2]
    }
    legalize_new_cells $kept
  }

  # The base's cells are kept on file for the count after routing, which a resumed run makes too
  set base_file [open $reports/eco_base_cells.tcl w]
  puts $base_file [list set before $before]
  puts $base_file [list set standard_cells $standard_cells]
  puts $base_file [list set clock_cells $clock_cells]
  close $base_file

  set changes [count_touched $before $standard_cells $clock_cells]

  # Timing as the repair leaves it, with the nets whose connections changed estimated and
  # every other net on its extracted parasitics
  take_up [dict keys [dict get $changes connection_nets]]
  annotate_parasitics $::env(ECO_SPEF)
  report_corners "ECO constraints, after repair"

  # Kept as it stands for timing in mode func (make eco-timing), since the steps below take up
  # the wires of many more nets, which are then only estimated
  write_db [file rootname $::env(ECO_DB_OUT)]_timing.odb
  # A cell whose Vt alone changed keeps its layout and its wires
  set reroute [dict get $changes connection_nets]
  if {$repair_mode ne "vt"} {
    set reroute [dict merge $reroute [dict get $changes cell_nets]]
  }

  # The signal nets of the cells beside a changed one in its row are routed again as well. The
  # router has stopped on such a pin with DRT-1231 (no access point) when only the changed nets
  # were taken up.
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [layout_of [lrange [dict get $before $name] 0 3]] eq [layout_of $state]} continue
    lappend changed_cells $inst
  }
  set beside 0
  foreach other [row_neighbours $changed_cells] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
      if {![dict exists $reroute [$net getName]]} {
        dict set reroute [$net getName] 1
        incr beside
      }
    }
  }

  # Every net of a changed cell is routed again. A resized register takes its clock leaf's wire
  # with it, though the leaf keeps its driver and sinks.
  set taken_up [take_up [dict keys $reroute]]
  set clock_leaves [llength [lmap name [dict keys $reroute] {expr {[dict exists $clock_nets $name] ? 1 : [continue]}}]]
  puts "ECO: [dict size $reroute] nets to route again, $beside of them beside changed cells and $clock_leaves clock leaves;\
    $taken_up wires taken up"
  write_db $repaired_db
}

if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"} {
  puts "ECO: stopped before detailed routing, repaired database in $repaired_db"
  exit
}

# With ECO_ROUTE=all (the default) every wire is taken up and routed again on a new global
# route, clock nets included, whose cells and sinks stay as they are. Among kept wires the router
# stopped with DRT-1231 at untouched flops (r22) and stalled at M1 and M2 spacing beside changed
# cells (r11, r12). ECO_ROUTE=changed routes only the nets taken up above.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
if {$route_mode eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Pins where an earlier attempt stopped (ECO_ACCESS_PINS, with ECO_RESUME=1) have their cells'
# nets taken up ahead of the first attempt
if {[info exists ::env(ECO_ACCESS_PINS)]} {
  foreach pin_name [regexp -all -inline {\S+} $::env(ECO_ACCESS_PINS)] {
    puts "ECO: $pin_name given, [take_up_cell_of $pin_name] wires of its cell taken up"
  }
}

route_taken_up $reports ECO
check_antennas -report_file $reports/eco_antennas.log

# Timing on the new wires. Their parasitics are extracted from a saved copy in a session of its
# own, and the misses that routing leaves are repaired by Vt swaps and delay cells that keep
# every wire, as in the base's timing ECO stage.
set routed_db [file rootname $::env(ECO_DB_OUT)]_routed.odb
set routed_spef [file rootname $::env(ECO_DB_OUT)]_routed.spef
write_db $routed_db
exec env EXTRACT_DB=$routed_db EXTRACT_SPEF=$routed_spef openroad -exit -no_init $flow_dir/extract.tcl \
  >@ stdout 2>@ stderr
annotate_parasitics $routed_spef
report_corners "ECO constraints, routed"
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -verbose
repair_slew_by_vt
repair_hold_by_vt 5 20
repair_hold_by_delay_cell 5 20
report_corners "ECO constraints, routed and repaired"
source $reports/eco_base_cells.tcl
count_touched $before $standard_cells $clock_cells

fill_and_connect

write_db $::env(ECO_DB_OUT)
write_sdc [file rootname $::env(ECO_DB_OUT)].sdc
