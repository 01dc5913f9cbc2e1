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
