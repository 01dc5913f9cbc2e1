# Libraries and parasitics for the repairs on a routed database (fix, mend, ECO revision)

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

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

# Extracted parasitics for the routed nets, and placement estimates for the nets that a repair
# changes. The estimate goes in before the SPEF, which replaces it wherever a net has wires.
# Without one the repair sees no wire at all on a changed net (EST-0027), and r12's routing took
# back most of what its repair had gained. The estimate uses the raised signal wire capacitance
# of parasitics.tcl, which the caller has sourced. With it, estimates of every net read a TNS of
# -4.08 ns where r12's extraction read -3.06 ns.
proc annotate_routed {spef} {
  estimate_parasitics -placement
  read_spef -corner WC $spef
  read_spef -corner BC $spef
}

# Only new and resized cells are legalized. Every placed cell whose master and place equal
# those in kept (a dict of name and {master x y}) is locked meanwhile.
proc legalize_new_cells {kept} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept $name]
        && [dict get $kept $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Cells that abut one of the given cells in its row, those cells included
proc row_neighbours {insts} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach item [dict get $rows [$box yMin]] {
      lassign $item west east other
      if {$east >= [$box xMin] - $site_width && $west <= [$box xMax] + $site_width} {
        lappend neighbours $other
      }
    }
  }
  return $neighbours
}

# Nets that have lost their wires get guides from a global route of the whole block when one of
# them has none. The incremental router takes up no net whose pin is only connected again, so
# r13's first routing ran without guides for 16,176 changed nets. Returns that count.
proc guide_unrouted_nets {report} {
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
        && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    global_route -congestion_report_file $report
  }
  return $unguided
}

# Fill and supply connections once routing is done
proc fill_and_connect {} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

# Wires of the named nets taken up; returns their count
proc take_up {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Signal nets of the cell that owns a pin taken up; returns their count
proc take_up_cell_of {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin_name"
  }
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      lappend names [$net getName]
    }
  }
  return [take_up $names]
}

# Markers of a router report, and the signal nets that they name, clock and supply nets aside
proc marker_nets {report_file} {
  set block [ord::get_db_block]
  set report [open $report_file]
  set text [read $report]
  close $report
  set markers [regexp -all {violation type} $text]
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    # Split on blanks, since a name can hold backslashes and brackets that a list would take
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
      } elseif {[regexp {^bterm:(.+)$} $source -> name]} {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        continue
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        lappend names [$net getName]
      }
    }
  }
  return [list $markers [lsort -unique $names]]
}

# Routing of the nets taken up, among the kept wires. The router can stop with DRT-1231 (a pin
# without an access point) at a cell whose nets kept their wires, as it did 41 minutes into
# r16's first ECO attempt. That cell's signal nets are then taken up as well, and routing starts
# again with new guides, at most four times. $label starts each line of the log.
#
# The router never moves a kept wire, so where a new wire can only pass through one it leaves a
# short, as 1,546 markers of r21's revision did from the third iteration to the 64th. After
# such a round the signal nets that the markers name, kept ones included, are taken up and
# routed again together, for at most $rounds rounds.
proc route_taken_up {reports label {rounds 4}} {
  set stem [string tolower $label]

  for {set round 1} {1} {incr round} {
    route_round $reports $label
    file copy -force $reports/${stem}_drc.rpt $reports/${stem}_drc_round$round.rpt
    lassign [marker_nets $reports/${stem}_drc.rpt] markers names
    puts "$label: round $round left $markers violations naming [llength $names] signal nets"
    if {$markers == 0} break
    if {$round >= $rounds || [llength $names] == 0} {
      error "$label: $markers violations left after detailed routing"
    }
    puts "$label: [take_up $names] nets taken up for round [expr {$round + 1}]"
  }
}

proc route_round {reports label} {
  set block [ord::get_db_block]
  set stem [string tolower $label]

  # A net taken up keeps the guides of the earlier route, which lead to its old pins, so they go
  # and the global route below gives it new ones
  set stale 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr stale
    }
  }
  puts "$label: $stale nets without wires lose their old guides"
  for {set attempt 1} {1} {incr attempt} {
    set unguided [guide_unrouted_nets $reports/${stem}_congestion.rpt]
    puts "$label: $unguided nets without guides before the global route"

    # The router routes every net that has guides, beside its old wires if it has some, so the
    # nets that keep their wires give up their guides
    set kept 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
      }
    }
    puts "$label: $kept nets keep their wires"

    # The tree builder gives the root net of each clock tree a non-default rule of double
    # spacing. Read back as kept wires, those nets' M1 and M2 pin shapes beside the rails broke
    # that spacing at about 1,280 of r19's 1,525 markers, which the router cannot mend because it
    # does not move kept wires. The kept wires were drawn to the wider rule, so they meet the
    # default one and the rule is cleared.
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
    }
    puts "$label: $cleared kept nets lose their non-default rule"
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/${stem}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "$label: detailed routing stopped: $message"
    }
    puts "$label: routing attempt $attempt stopped at $pin_name, [take_up_cell_of $pin_name] wires of its cell taken up"
  }
  if {![design_is_routed]} {
    error "$label: nets left unrouted"
  }
}
