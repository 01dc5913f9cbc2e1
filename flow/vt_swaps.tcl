# Slew and hold repair by Vt swaps, and by delay cells that fit the wires of a buffer, for the
# timing ECO on a routed database. A cell keeps its layout across the L, R and SL flavours, so
# nothing needs routing. Clock tree cells and clock gates are never swapped.

# The inst's cell in another Vt flavour, or "" where the library has none
proc vt_flavour {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" other] || $other eq $name} {
    return ""
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

proc vt_of {inst} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    return ""
  }
  return $vt
}

proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_vt {inst vt} {
  set cell [vt_flavour $inst $vt]
  if {$cell eq ""} {
    return 0
  }
  return [replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$cell] 0]]
}

# The database keeps the brackets of flattened names escaped, which reports leave out
proc pin_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "vt_swaps: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "vt_swaps: no pin $name"
  }
  return $iterm
}

# Load pins over their max slew, from the checker's own report. Any line that is neither a
# heading nor a violator stops the round.
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "vt_swaps: unparsed line in the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Each net with a load over its max slew gets a driver of the fastest flavour
proc repair_slew_by_vt {} {
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    puts "Vt slew round $round: [llength $pins] pins over"
    if {[llength $pins] == 0} {
      return 0
    }
    set swapped 0
    foreach pin $pins {
      set net [[pin_iterm $pin] getNet]
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [is_clock_cell $driver] || [vt_of $driver] eq "SL"} {
          continue
        }
        if {[swap_vt $driver SL]} {
          puts "Vt slew: [$driver getName] to [[$driver getMaster] getName] for $pin"
          incr swapped
        }
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  set left [llength [slew_violators]]
  puts "Vt slew: $left pins left over"
  return $left
}

# Endpoints below a slack (path_delay min for hold, max for setup), each with the output pins of
# its worst path. Path ends live only until the next query, so their pins are taken at once.
proc timing_paths {path_delay margin} {
  set paths {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    set outputs {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    lappend paths [list [get_property $end endpoint] $outputs]
  }
  return $paths
}

proc hold_paths {margin} {
  return [timing_paths min $margin]
}

# The next faster flavour, or "" for SL
proc faster_vt {vt} {
  return [dict get {R L L SL SL ""} $vt]
}

# Setup misses by Vt swaps alone. repair_timing -sequence vt_swap does the same, but on a routed
# database read in a fresh session its first swap crashed in the global router's callback
# (r24), so the swaps are made here with replace_cell. Cells on the worst late path into each
# endpoint below the margin take the next faster flavour, from the endpoint back, where the
# endpoint gains and the hold slack at the cell's output stays above hold_reserve or its old
# value. Registers never become SLVT.
proc repair_setup_by_vt {setup_margin hold_reserve} {
  for {set round 1} {$round <= 4} {incr round} {
    set paths [timing_paths max $setup_margin]
    puts "Vt setup round $round: [llength $paths] endpoints below $setup_margin ps"
    if {[llength $paths] == 0} {
      return 0
    }
    set swapped 0
    foreach path $paths {
      lassign $path endpoint outputs
      foreach pin [lreverse $outputs] {
        set setup_before [get_property $endpoint slack_max]
        if {$setup_before >= $setup_margin} {
          break
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set vt [faster_vt [vt_of $inst]]
        if {$vt eq "" || [is_clock_cell $inst] || ($vt eq "SL" && [[$inst getMaster] isSequential])} {
          continue
        }
        set old [[$inst getMaster] getName]
        set hold_before [get_property $pin slack_min]
        if {![swap_vt $inst $vt]} {
          continue
        }
        set setup_after [get_property $endpoint slack_max]
        set hold_after [get_property $pin slack_min]
        if {$setup_after <= $setup_before || $hold_after < min($hold_reserve, $hold_before)} {
          replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$old] 0]
          continue
        }
        puts [format "Vt setup: %s to %s for %s, setup slack %.2f ps, hold at its output %.2f ps" [$inst getName] \
          [[$inst getMaster] getName] [get_full_name $endpoint] $setup_after $hold_after]
        incr swapped
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  set left [llength [timing_paths max 0]]
  puts "Vt setup: $left endpoints left below 0 ps"
  return $left
}

# The next slower flavour, or "" for R
proc slower_vt {vt} {
  return [dict get {SL L L R R ""} $vt]
}

# Output pins of an STA instance
proc instance_outputs {instance} {
  set outputs {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  $pins finish
  return $outputs
}

# Cells on the worst early path into each endpoint below the hold margin get a slower flavour,
# from the launch side on, and then the capturing register itself, whose hold time falls with a
# slower flavour (SDFHx1 at SI, FF corner: 6.8 ps in LVT, 0.8 ps in RVT). A swap stands where
# the setup slack at the cell's pins, and the block's worst, keep setup_reserve.
proc repair_hold_by_vt {hold_margin setup_reserve} {
  # No swap may take the worst setup slack under the reserve, or under its start if lower
  set setup_floor [expr {min($setup_reserve, [sta::worst_slack_cmd max] * 1e12)}]
  for {set round 1} {$round <= 4} {incr round} {
    set paths [hold_paths $hold_margin]
    puts "Vt hold round $round: [llength $paths] endpoints below $hold_margin ps"
    if {[llength $paths] == 0} {
      return 0
    }
    set swapped 0
    foreach path $paths {
      lassign $path endpoint outputs
      set candidates [lmap pin $outputs {list [$pin instance] [list $pin]}]
      if {[string first / [get_full_name $endpoint]] >= 0} {
        set register [$endpoint instance]
        lappend candidates [list $register [list $endpoint {*}[instance_outputs $register]]]
      }
      foreach candidate $candidates {
        if {[get_property $endpoint slack_min] >= $hold_margin} {
          break
        }
        lassign $candidate instance setup_pins
        set inst [sta::sta_to_db_inst $instance]
        set vt [slower_vt [vt_of $inst]]
        if {$vt eq "" || [is_clock_cell $inst]} {
          continue
        }
        set old [[$inst getMaster] getName]
        if {![swap_vt $inst $vt]} {
          continue
        }
        set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
        set setup [expr {min(1e6, [tcl::mathfunc::min {*}[lmap pin $setup_pins {get_property $pin slack_max}]])}]
        if {$setup < $setup_reserve || $worst < $setup_floor} {
          puts [format "Vt hold: %s kept as %s, setup at its pins %.2f ps, worst %.2f ps" [$inst getName] \
            $old $setup $worst]
          replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$old] 0]
          continue
        }
        puts [format "Vt hold: %s to %s for %s, hold slack %.2f ps, worst setup %.2f ps" [$inst getName] \
          [[$inst getMaster] getName] [get_full_name $endpoint] [get_property $endpoint slack_min] $worst]
        incr swapped
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  set left [llength [hold_paths 0]]
  puts "Vt hold: $left endpoints left below 0 ps"
  return $left
}

# Via landings on M1 within the inst's outline, as boxes in the master's frame, by pin name.
# Returns "" for an orientation other than R0 and MX, or a net without wires.
proc m1_landings {inst} {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    return ""
  }
  set outline [$inst getBBox]
  set x0 [$outline xMin]
  set y0 [$outline yMin]
  set y1 [$outline yMax]
  set ops {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set ops [set ::odb::dbWireDecoder_$name] $name
  }
  set landings {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return ""
    }
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set op [dict get $ops [$decoder next]]] ne "END_DECODE"} {
      if {$op in {POINT POINT_EXT}} {
        set point [lrange [$decoder getPoint] 0 1]
        continue
      }
      if {$op ne "TECH_VIA"} continue
      lassign $point x y
      foreach box [[$decoder getTechVia] getBoxes] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} continue
        set xl [expr {$x + [$box xMin]}]
        set xh [expr {$x + [$box xMax]}]
        set yl [expr {$y + [$box yMin]}]
        set yh [expr {$y + [$box yMax]}]
        if {$xh <= $x0 || $xl >= [$outline xMax] || $yh <= $y0 || $yl >= $y1} continue
        if {$orient eq "R0"} {
          lappend boxes [list [expr {$xl - $x0}] [expr {$yl - $y0}] [expr {$xh - $x0}] [expr {$yh - $y0}]]
        } else {
          lappend boxes [list [expr {$xl - $x0}] [expr {$y1 - $yh}] [expr {$xh - $x0}] [expr {$y1 - $yl}]]
        }
      }
    }
    rename $decoder ""
    dict set landings [[$iterm getMTerm] getName] $boxes
  }
  return $landings
}

# M1 shapes of a master in its own frame: {pin boxes ...}, with OBS for obstructions
proc m1_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
          dict lappend shapes [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      dict lappend shapes OBS [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc box_gap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set dx [expr {max(0, max($bxl - $axh, $axl - $bxh))}]
  set dy [expr {max(0, max($byl - $ayh, $ayl - $byh))}]
  return [expr {hypot($dx, $dy)}]
}

proc box_overlaps {box shapes} {
  lassign $box bxl byl bxh byh
  set overlaps {}
  foreach shape $shapes {
    lassign $shape sxl syl sxh syh
    set xl [expr {max($bxl, $sxl)}]
    set yl [expr {max($byl, $syl)}]
    set xh [expr {min($bxh, $sxh)}]
    set yh [expr {min($byh, $syh)}]
    if {$xh > $xl && $yh > $yl} {
      lappend overlaps [list $xl $yl $xh $yh]
    }
  }
  return [lsort $overlaps]
}

# Shifts along M2 (in x) that let another master take the landings: each landing, moved by its
# shift, meets the new master's pin exactly as it met the old one's, and keeps M1 spacing from
# every other shape, its own pin's shapes that it does not touch included. Without that last
# rule r23's via on an HB1xp67 output stood 15 nm from the pin's other bar, a notch that failed
# M1 spacing at sign-off. Returns a dict of pin and shifts, or "" where a landing has no such
# shift within 30 nm.
proc landing_shifts {landings old new} {
  set old_shapes [m1_shapes $old]
  set new_shapes [m1_shapes $new]
  set spacing [[[[ord::get_db] getTech] findLayer M1] getSpacing]
  set shifts {}
  dict for {pin boxes} $landings {
    if {![dict exists $new_shapes $pin] || ![dict exists $old_shapes $pin]} {
      return ""
    }
    set pin_shifts {}
    foreach landing $boxes {
      set met [box_overlaps $landing [dict get $old_shapes $pin]]
      set found ""
      foreach dx {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 15 -15 20 -20 25 -25 30 -30} {
        lassign $landing xl yl xh yh
        set moved [list [expr {$xl + $dx}] $yl [expr {$xh + $dx}] $yh]
        set met_moved [lmap box $met {lassign $box a b c d; list [expr {$a + $dx}] $b [expr {$c + $dx}] $d}]
        if {[box_overlaps $moved [dict get $new_shapes $pin]] ne $met_moved} continue
        set clear 1
        dict for {other others} $new_shapes {
          foreach shape $others {
            set gap [box_gap $moved $shape]
            if {$gap < $spacing && !($other eq $pin && $gap == 0)} {
              set clear 0
            }
          }
        }
        if {$clear} {
          set found $dx
          break
        }
      }
      if {$found eq ""} {
        return ""
      }
      lappend pin_shifts $found
    }
    dict set shifts $pin $pin_shifts
  }
  return $shifts
}

# A net's wire as paths of {layer type items}, each item {point x y}, {via name}, {rect dx1 dy1
# dx2 dy2}, {iterm id} or {bterm id}. Returns "" for a wire with junctions, shorts, virtual
# wires, block vias or rules. The decoder gives no rectangle in Tcl, so rectangles are read
# from the wire's own codes in the same order.
proc wire_paths {wire} {
  set ops {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set ops [set ::odb::dbWireDecoder_$name] $name
  }
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  set paths {}
  set path ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [dict get $ops [$decoder next]]] ne "END_DECODE"} {
    switch $op {
      PATH {
        if {$path ne ""} { lappend paths $path }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] {}]
      }
      POINT { lset path 2 end+1 [list point {*}[lrange [$decoder getPoint] 0 1]] }
      TECH_VIA { lset path 2 end+1 [list via [[$decoder getTechVia] getName]] }
      RECT {
        lset path 2 end+1 [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      ITERM { lset path 2 end+1 [list iterm [[$decoder getITerm] getId]] }
      BTERM { lset path 2 end+1 [list bterm [[$decoder getBTerm] getId]] }
      default {
        rename $decoder ""
        return ""
      }
    }
  }
  rename $decoder ""
  if {$path ne ""} { lappend paths $path }
  return $paths
}

proc encode_paths {wire paths} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type items
    $encoder newPath [$tech findLayer $layer] $type
    foreach item $items {
      switch [lindex $item 0] {
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
        iterm { $encoder addITerm [odb::dbITerm_getITerm $block [lindex $item 1]] }
        bterm { $encoder addBTerm [odb::dbBTerm_getBTerm $block [lindex $item 1]] }
      }
    }
  }
  $encoder end
  rename $encoder ""
}

# Each M1 via of the inst's nets moves by its pin's shift along M2, joined to its old place by
# an M2 segment. Returns 0, and changes nothing, where a wire can't be read.
proc move_landings {inst shifts} {
  set outline [$inst getBBox]
  set edits {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $shifts $pin]} continue
    set pin_shifts [dict get $shifts $pin]
    if {[lsearch -exact -not $pin_shifts 0] < 0} continue
    set wire [[$iterm getNet] getWire]
    set paths [wire_paths $wire]
    if {$paths eq ""} {
      return 0
    }
    set index 0
    set added {}
    for {set p 0} {$p < [llength $paths]} {incr p} {
      lassign [lindex $paths $p] layer type items
      lassign [lindex $items 0] kind x y
      if {$layer ne "M1" || $kind ne "point" || [lindex $items 1 0] ne "via"
          || $x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} continue
      set dx [lindex $pin_shifts $index]
      incr index
      if {$dx == 0} continue
      lset paths $p 2 0 [list point [expr {$x + $dx}] $y]
      lappend added [list M2 $type [list [list point $x $y] [list point [expr {$x + $dx}] $y]]]
    }
    if {$index != [llength $pin_shifts]} {
      return 0
    }
    lappend edits $wire [concat $paths $added]
  }
  foreach {wire paths} $edits {
    encode_paths $wire $paths
  }
  return 1
}

# Hold misses that Vt swaps leave behind a buffer already in the slowest flavour: the buffer
# takes an HB delay cell of the same flavour and no greater width, in its place, whose M1 pins
# take the vias of the buffer's wires and keep M1 spacing from them. The wires then stay as they
# are, and the fill afterwards closes the gap that a narrower cell leaves. r22's base sign-off
# failed hold at FF by 0.155 ps on a scan input's RVT port buffer, which no Vt swap could slow.
# Swapped cells are locked in place and returned in a dict of name and former master.
proc repair_hold_by_delay_cell {hold_margin setup_reserve} {
  set setup_floor [expr {min($setup_reserve, [sta::worst_slack_cmd max] * 1e12)}]
  set swapped {}
  set paths [hold_paths $hold_margin]
  puts "Delay cell hold: [llength $paths] endpoints below $hold_margin ps"
  set slew_over [llength [slew_violators]]
  foreach path $paths {
    lassign $path endpoint outputs
    foreach pin $outputs {
      if {[get_property $endpoint slack_min] >= $hold_margin} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set old [$inst getMaster]
      if {![regexp {^BUFx[0-9]+[a-z0-9]*_ASAP7_75t_R$} [$old getName]] || [is_clock_cell $inst]
          || [dict exists $swapped [$inst getName]]} continue
      set landings [m1_landings $inst]
      if {$landings eq ""} continue
      set best ""
      set best_slack [get_property $endpoint slack_min]
      set names [lsort -unique [lmap cell [get_lib_cells */HB*xp67_ASAP7_75t_R] {get_name $cell}]]
      foreach name $names {
        set cell [lindex [get_lib_cells */$name] 0]
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || [$master getWidth] > [$old getWidth]} continue
        set shifts [landing_shifts $landings $old $master]
        if {$shifts eq ""} continue
        replace_cell [sta::find_instance [$inst getName]] $cell
        set slack [get_property $endpoint slack_min]
        set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
        set fits [expr {[get_property $pin slack_max] >= $setup_reserve && $worst >= $setup_floor
                        && [llength [slew_violators]] <= $slew_over}]
        puts [format "Delay cell hold: %s as %s, hold slack %.2f ps, setup at its output %.2f ps%s" \
          [$inst getName] [get_name $cell] $slack [get_property $pin slack_max] [expr {$fits ? "" : ", rejected"}]]
        if {$fits && $slack > $best_slack} {
          set best $cell
          set best_shifts $shifts
          set best_slack $slack
        }
      }
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */[$old getName]] 0]
      if {$best eq "" || ![move_landings $inst $best_shifts]} continue
      replace_cell [sta::find_instance [$inst getName]] $best
      $inst setPlacementStatus LOCKED
      dict set swapped [$inst getName] [$old getName]
      puts [format "Delay cell hold: %s to %s for %s, hold slack %.2f ps" [$inst getName] [get_name $best] \
        [get_full_name $endpoint] [get_property $endpoint slack_min]]
    }
  }
  set left [llength [hold_paths 0]]
  puts "Delay cell hold: [dict size $swapped] buffers swapped, $left endpoints left below 0 ps"
  return $swapped
}
