# A copy of a placed database with one fault (FAULT) that scripts/check_floorplan.tcl must reject

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

switch $::env(FAULT) {
  south_east_pin {
    # A DFI pin moved onto the south edge's east half
    set pin [lindex [[$block findBTerm {dfi1_act_n_p0}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {[$die xMax] * 3 / 4}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 240
  }
  macro_r90 {
    # One SRAM turned so that its pins leave M4's direction
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  m7_strap {
    # A supply strap laid over the first reserved M7 track
    set net [$block findNet VDD]
    set swire [odb::dbSWire_create $net ROUTED]
    set x [expr {16 + 192 * 20}]
    odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x - 16}] [$die yMin] [expr {$x + 16}] [$die yMax] STRIPE
  }
  m7_wire {
    # A signal wire routed along the first reserved M7 track
    set net [odb::dbNet_create $block fault_m7_wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M7] ROUTED
    set x [expr {16 + 192 * 20}]
    $encoder addPoint $x [expr {[$die yMin] + 10000}]
    $encoder addPoint $x [expr {[$die yMin] + 30000}]
    $encoder end
  }
  open_chain {
    # One scan flop taken off its chain
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  flop_slvt {
    # One scan flop swapped to its SLVT twin
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      if {[regexp {^(SDFH.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
          error "no SLVT twin of $base"
        }
        $inst swapMaster $twin
        break
      }
    }
  }
  slvt {
    # Enough cells swapped to their SLVT twins to pass a quarter of the cells
    set db [ord::get_db]
    set cells 0
    foreach inst [$block getInsts] {
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} { incr cells }
    }
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {$swapped > $cells * 0.3} break
      if {![regexp {^(INV|BUF|NAND|NOR|AND|OR|AO|OA)} $name]} continue
      if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          $inst swapMaster $twin
          incr swapped
        }
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULTY_DB)
