# Floorplan and scan targets on one flow database: CHECK_DB=X.odb openroad -exit -no_init THIS

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/placed.odb"}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

set ::failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach file [list $database $config_file] {
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# Flow settings
set settings {}
set in [open $config_file]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $in
foreach name {LODWAR_UTILIZATION LODWAR_ASPECT LODWAR_MACRO_REGION LODWAR_M7_RESERVED_PHASE
              LODWAR_SCAN_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X} {
  if {![dict exists $settings $name]} {
    puts "FAIL setting $name is missing from $config_file"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set placed_cells 0
foreach inst $cells {
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
set stage [expr {$placed_cells > [llength $cells] / 2 ? "placed" : "floorplan"}]
puts "Checking $database as a $stage database"

# Routing layers
if {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"} {
  pass "signal routing set to M2 to M7"
} else {
  fail "signal routing set to [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
# A wire segment is two points in a row on one layer of the decoded wire
set stray 0
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous -1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $point_ops && $previous in $point_ops} {
      set level [[$decoder getLayer] getRoutingLevel]
      if {$level < 2 || $level > 7} {
        incr stray
      }
    }
    set previous $op
  }
}
if {$stray == 0} {
  pass "no signal wire outside M2 to M7"
} else {
  fail "$stray signal wire shapes outside M2 to M7"
}

# Die: 1.5:1, long sides north and south
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - [dict get $settings LODWAR_ASPECT]) < 0.01} {
  pass [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
} else {
  fail [format "die %.2f x %.2f um has aspect %.3f, not %s with the long sides north and south" \
    $die_width $die_height $aspect [dict get $settings LODWAR_ASPECT]]
}

# Utilization at floorplan: cells and macros over the core, taps left out
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  }
  set utilization [expr {100.0 * $used / ([$core dx] / $dbu * [$core dy] / $dbu)}]
  set target [dict get $settings LODWAR_UTILIZATION]
  if {abs($utilization - $target) <= 2.0} {
    pass [format "utilization %.1f%% against %s%%" $utilization $target]
  } else {
    fail [format "utilization %.1f%%, more than 2 points from %s%%" $utilization $target]
  }
}

# Pins: side of every port, by interface
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
# In the ECO revision channel 1's data-path bus moves to the east half of the south edge
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$revision ni {base eco}} {
  puts "FAIL unknown revision $revision"
  exit 1
}
set dp1_side [expr {$revision eq "eco" ? "south" : "east"}]
set sides {
  host_*      north
  dfi0_*      south
  dfi1_*      south
  dp0_*       east
  dp1_*       $dp1_side
  reg_*       west
  mclk*       west
  cfg_*       west
  test_mode   west
  scan_*      west
}
set wrong 0
set unplaced 0
set extent {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    incr unplaced
    continue
  }
  set side [pin_side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set expected ""
  foreach {pattern edge} [subst $sides] {
    if {[string match $pattern $name]} {
      set expected $edge
      set group $pattern
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  if {$side ne $expected} {
    fail "port $name is on the $side edge, not $expected"
    incr wrong
  }
  if {$side eq "south" && $group ne "dp1_*" && $centre_x > $die_width / 2.0} {
    fail [format "port %s at x = %.2f um is on the south edge's east half" $name $centre_x]
    incr wrong
  }
  if {$side eq "south" && $group eq "dp1_*" && $centre_x <= $die_width / 2.0} {
    fail [format "port %s at x = %.2f um is on the south edge's west half" $name $centre_x]
    incr wrong
  }
  foreach {key value} [list $group,min_x $centre_x $group,min_y $centre_y] {
    if {![dict exists $extent $key] || $value < [dict get $extent $key]} { dict set extent $key $value }
  }
  foreach {key value} [list $group,max_x $centre_x $group,max_y $centre_y] {
    if {![dict exists $extent $key] || $value > [dict get $extent $key]} { dict set extent $key $value }
  }
}
if {$wrong == 0 && $unplaced == 0} {
  pass "every port on its interface's edge, as the $revision revision places them"
}
if {[dict get $extent dfi0_*,max_x] < [dict get $extent dfi1_*,min_x]} {
  pass "dfi0 pins west of dfi1 pins"
} else {
  fail "dfi0 pins reach east of dfi1 pins"
}
if {[dict get $extent dp0_*,min_y] > [dict get $extent dp1_*,max_y]} {
  pass "dp0 pins north of dp1 pins"
} else {
  fail "dp0 pins reach south of dp1 pins"
}

# Macros: orientation, region, channel quadrant, payloads to the east, pin channels
set region_west [expr {$die_width - [dict get $settings LODWAR_MACRO_REGION]}]
set bad 0
set channel_east {0 0 1 0}
set buffer_east {0 0 1 0}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "macro $name is placed $orient"
    incr bad
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
    incr bad
  }
  if {[$box xMin] / $dbu < $region_west} {
    fail [format "macro %s reaches west of the macro region at %.2f um" $name $region_west]
    incr bad
  }
  if {![regexp {channel[^0-9]{0,2}([01])} $name -> channel]} {
    fail "macro $name names no channel"
    incr bad
    continue
  }
  set north [expr {[$box yMin] / $dbu >= $die_height / 2.0}]
  set south [expr {[$box yMax] / $dbu <= $die_height / 2.0}]
  if {($channel == 0 && !$north) || ($channel == 1 && !$south)} {
    fail "macro $name is outside its channel's quadrant"
    incr bad
  }
  set payload [expr {[regexp {payload} $name] ? 1 : 0}]
  set key [expr {$payload ? "payload" : "buffer"}]
  dict set east $channel,$key,$name [$box xMin]
}
foreach channel {0 1} {
  set payload_west 1e12
  set buffer_east 0
  dict for {key x} $east {
    lassign [split $key ,] owner kind
    if {$owner != $channel} continue
    if {$kind eq "payload"} { set payload_west [expr {min($payload_west, $x)}] }
    if {$kind eq "buffer"} { set buffer_east [expr {max($buffer_east, $x)}] }
  }
  if {$payload_west <= $buffer_east} {
    fail "channel $channel has a write-buffer macro east of a payload macro"
    incr bad
  }
}

# Each macro's pins (its left edge in R0) must face at least 8 um of free core
foreach inst $macros {
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] in {R0 MX}}]
  set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set gap [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$pins_west && [$other_box xMax] <= $edge} {
      set gap [expr {min($gap, $edge - [$other_box xMax])}]
    }
    if {!$pins_west && [$other_box xMin] >= $edge} {
      set gap [expr {min($gap, [$other_box xMin] - $edge)}]
    }
  }
  if {$gap / $dbu < 8.0} {
    fail [format "macro %s faces a pin channel of %.2f um" [$inst getName] [expr {$gap / $dbu}]]
    incr bad
  }
}
if {$bad == 0 && [llength $macros] == 14} {
  pass "14 macros fixed in R0, MX, MY or R180 in the east region, channel 0 north and 1 south, payloads east, pin channels of 8 um or more"
} elseif {[llength $macros] != 14} {
  fail "[llength $macros] macros, not 14"
}

# Keep-outs: no standard cell within the row halo of a macro
if {$stage eq "placed"} {
  set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$cell getName] lies in the keep-out of [$inst getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell in a macro keep-out"
  } elseif {$intruders > 5} {
    fail "$intruders cells in macro keep-outs in all"
  }
}

# x extents of a routed wire's M7 segments and of its vias' M7 enclosures
proc m7_wire_shapes {wire m7} {
  set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set half_width [expr {[$m7 getWidth] / 2}]
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous -1
  set last_x 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $point_ops} {
      set x [lindex [$decoder getPoint] 0]
      if {$previous in $point_ops && [$decoder getLayer] eq $m7} {
        lappend shapes [list [expr {min($x, $last_x) - $half_width}] [expr {max($x, $last_x) + $half_width}]]
      }
      set last_x $x
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [expr {$last_x + [$box xMin]}] [expr {$last_x + [$box xMax]}]]
        }
      }
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      foreach box [[$decoder getVia] getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list [expr {$last_x + [$box xMin]}] [expr {$last_x + [$box xMax]}]]
        }
      }
    }
    set previous $op
  }
  return $shapes
}

# M7: every third track from the die's west edge carries no block metal and no block track
set m7 [$tech findLayer M7]
set pitch [expr {round(0.064 * $dbu)}]
set first [expr {round(0.016 * $dbu) + [dict get $settings LODWAR_M7_RESERVED_PHASE] * $pitch}]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set shapes {}
set supply_straps {VDD 0 VSS 0}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        lappend shapes [list [$box xMin] [$box xMax] [$net getName]]
        if {[dict exists $supply_straps [$net getName]]} { dict incr supply_straps [$net getName] }
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [m7_wire_shapes [$net getWire] $m7] {
      lappend shapes [list {*}$shape [$net getName]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} { lappend shapes [list [$box xMin] [$box xMax] [$bterm getName]] }
    }
  }
}
set blocked 0
foreach shape $shapes {
  lassign $shape x0 x1 owner
  set k [expr {int(ceil(double($x0 - $clearance - $first) / (3 * $pitch)))}]
  set track [expr {$first + $k * 3 * $pitch}]
  if {$track < $x1 + $clearance && $track > $x0 - $clearance} {
    incr blocked
    if {$blocked <= 5} {
      fail [format "M7 shape of %s at x %.3f to %.3f um is within spacing of the reserved track at %.3f" \
        $owner [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$track / $dbu}]]
    }
  }
}
set grid [$block findTrackGrid $m7]
set on_reserved 0
if {$grid ne "NULL"} {
  foreach x [$grid getGridX] {
    if {($x - $first) % (3 * $pitch) == 0} { incr on_reserved }
  }
}
set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box getDY] >= [$die dy]
      && ((([$box xMin] + [$box xMax]) / 2 - $first) % (3 * $pitch)) == 0} {
    incr obstructions
  }
}
set reserved [expr {([$die xMax] - $first) / (3 * $pitch) + 1}]
if {$blocked == 0 && $on_reserved == 0 && $obstructions == $reserved} {
  pass "$reserved reserved M7 tracks free, blocked and off the track grid; [llength $shapes] M7 shapes between them"
} else {
  if {$blocked > 5} { fail "$blocked M7 shapes on reserved tracks in all" }
  if {$on_reserved > 0} { fail "$on_reserved reserved tracks left in the M7 track grid" }
  if {$obstructions != $reserved} { fail "$obstructions routing blockages over $reserved reserved M7 tracks" }
}
if {[dict get $supply_straps VDD] > 0 && [dict get $supply_straps VSS] > 0} {
  pass "M7 straps: [dict get $supply_straps VDD] on VDD, [dict get $supply_straps VSS] on VSS"
} else {
  fail "M7 straps: [dict get $supply_straps VDD] on VDD, [dict get $supply_straps VSS] on VSS"
}

# Abstract LEF (CHECK_LEF): no M7 pin or obstruction within spacing of a reserved track, and
# every M7 shape of the block under one of the LEF's. The LEF's x = 0 is the die's west edge.
if {[info exists ::env(CHECK_LEF)]} {
  set lef_file $::env(CHECK_LEF)
  set lef_shapes {}
  set lef_macros {}
  set size {}
  set unread 0
  if {![file exists $lef_file]} {
    fail "abstract LEF $lef_file is missing"
    set lef_lines {}
  } else {
    set in [open $lef_file]
    set lef_lines [split [read $in] "\n"]
    close $in
  }
  set number 0
  set owner ""
  set layer ""
  foreach line $lef_lines {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    set xs {}
    if {$line eq ""} {
      continue
    } elseif {[regexp {^MACRO\s+(\S+)$} $line -> name]} {
      lappend lef_macros $name
    } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^ORIGIN\s+(\S+)\s+(\S+)\s*;$} $line -> x y]} {
      if {$x != 0 || $y != 0} { fail "abstract LEF line $number: origin $x $y, not the die's corner" }
    } elseif {[regexp {^PIN\s+(\S+)$} $line -> name]} {
      set owner "pin $name"
    } elseif {[regexp {^OBS$} $line]} {
      set owner obstruction
      set layer ""
    } elseif {[regexp {^(PORT|END)\M} $line]} {
      set layer ""
    } elseif {[regexp {^LAYER\s+(\S+)(\s+(SPACING|DESIGNRULEWIDTH)\s+\S+)?\s*;$} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(MASK\s+\d+\s+)?(\S+)\s+\S+\s+(\S+)\s+\S+\s*;$} $line -> mask x0 x1]} {
      set xs [list $x0 $x1]
    } elseif {[regexp {^POLYGON\s+(MASK\s+\d+\s+)?(.*);$} $line -> mask points]} {
      foreach {x y} $points { lappend xs $x }
    } elseif {![regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|SYMMETRY|SITE|DIRECTION|USE|SHAPE|ANTENNA\w*)\M.*;$|^UNITS$} $line]} {
      incr unread
      if {$unread <= 5} { fail "abstract LEF line $number not understood: $line" }
    }
    if {[llength $xs] > 0} {
      if {$layer eq "" || [lsearch -not -regexp $xs {^-?[0-9]+(\.[0-9]*)?$}] >= 0} {
        incr unread
        if {$unread <= 5} { fail "abstract LEF line $number: a shape outside a layer or with bad coordinates" }
      } elseif {$layer eq "M7"} {
        lappend lef_shapes [list [expr {round([tcl::mathfunc::min {*}$xs] * $dbu) + [$die xMin]}] \
          [expr {round([tcl::mathfunc::max {*}$xs] * $dbu) + [$die xMin]}] $owner]
      }
    }
  }
  if {$unread > 5} { fail "abstract LEF: $unread lines in all not understood" }
  if {[llength $lef_macros] != 1} {
    fail "abstract LEF: [llength $lef_macros] macros, not one"
  }
  if {[llength $size] != 2 || abs([lindex $size 0] * $dbu - [$die dx]) > 1 || abs([lindex $size 1] * $dbu - [$die dy]) > 1} {
    fail [format "abstract LEF: size '%s' is not the die's %.3f by %.3f um" $size $die_width $die_height]
  }
  if {[lsearch -index 2 $lef_shapes obstruction] < 0} {
    fail "abstract LEF: no M7 obstruction"
  }

  set touching 0
  foreach shape $lef_shapes {
    lassign $shape x0 x1 owner
    set track [expr {$first + int(floor(double($x0 - $clearance - $first) / (3 * $pitch)) + 1) * 3 * $pitch}]
    if {$track < $x1 + $clearance} {
      incr touching
      if {$touching <= 5} {
        fail [format "abstract LEF: M7 %s at x %.3f to %.3f um is within spacing of the reserved track at %.3f" \
          $owner [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$track / $dbu}]]
      }
    }
  }
  if {$touching > 5} { fail "abstract LEF: $touching M7 shapes on reserved tracks in all" }

  # The block's own M7 metal must stay closed to the top level
  set covered {}
  foreach shape [lsort -integer -index 0 $lef_shapes] {
    lassign $shape x0 x1
    if {[llength $covered] > 0 && $x0 <= [lindex $covered end 1]} {
      lset covered end 1 [expr {max($x1, [lindex $covered end 1])}]
    } else {
      lappend covered [list $x0 $x1]
    }
  }
  set uncovered 0
  foreach shape $shapes {
    lassign $shape x0 x1 owner
    set index [lsearch -bisect -integer -index 0 $covered $x0]
    if {$index < 0 || [lindex $covered $index 1] < $x1} {
      incr uncovered
      if {$uncovered <= 5} {
        fail [format "abstract LEF: M7 shape of %s at x %.3f to %.3f um lies outside its M7 shapes" \
          $owner [expr {$x0 / $dbu}] [expr {$x1 / $dbu}]]
      }
    }
  }
  if {$uncovered > 5} { fail "abstract LEF: $uncovered M7 shapes of the block outside its M7 shapes in all" }
  if {$touching == 0 && $uncovered == 0 && $unread == 0 && [llength $lef_shapes] > 0} {
    pass "abstract LEF: [llength $lef_shapes] M7 shapes, none within spacing of a reserved track, covering all [llength $shapes] M7 shapes of the block"
  }
}

# Vt mix: SLVT at most a quarter of the cells, clock gates and clock buffers in LVT, flops in
# LVT or, where the timing ECO stage mended hold at a launching flop, RVT
set flavours {L 0 R 0 SL 0}
set slvt_flops 0
set non_lvt_gates 0
set non_lvt_clock 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    continue
  }
  dict incr flavours $flavour
  if {$flavour eq "SL" && [regexp {^(SDFH|DFFH|DFFL)} $master]} {
    incr slvt_flops
  }
  if {$flavour ne "L" && [regexp {^ICG} $master]} {
    incr non_lvt_gates
  }
  if {$flavour ne "L" && [regexp {^(BUF|INV|CLK)} $master] && [string match "clkbuf*" [$inst getName]]} {
    incr non_lvt_clock
  }
}
set counted [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
if {$counted == 0} {
  fail "no standard cell with a Vt suffix found"
} else {
  set slvt_share [expr {100.0 * [dict get $flavours SL] / $counted}]
  set mix [format "LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $flavours L] [dict get $flavours R] \
    [dict get $flavours SL] $slvt_share]
  if {$slvt_share <= 25.0} {
    pass "Vt mix $mix"
  } else {
    fail "Vt mix $mix, over the 25% SLVT limit"
  }
}
if {$slvt_flops == 0} {
  pass "no flop in SLVT"
} else {
  fail "$slvt_flops flops in SLVT"
}
if {$non_lvt_gates == 0} {
  pass "clock gates in LVT"
} else {
  fail "$non_lvt_gates clock gates not in LVT"
}
if {$non_lvt_clock == 0} {
  pass "clock tree buffers in LVT"
} else {
  fail "$non_lvt_clock clock tree buffers not in LVT"
}

# Scan chains: eight, from scan_in[k] to scan_out[k] through buffers, covering every scan flop
if {$stage eq "placed"} {
  # Scan inputs and the chain's output port reached from a net through buffers, inverters and
  # the HB delay cells of hold repair.
  # Repair may split a flop's output net with buffers, so every branch is followed.
  proc scan_reach {net port} {
    set found {}
    set ended 0
    set nets [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
      set next_nets {}
      foreach current $nets {
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
          if {[$bterm getName] eq $port} { set ended 1 }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} {
            lappend next_nets [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next_nets
    }
    return [list $found $ended]
  }
  set exclude [dict get $settings LODWAR_SCAN_EXCLUDE]
  set chained {}
  set chains 0
  for {set index 0} {$index < 8} {incr index} {
    set port "scan_out\[$index\]"
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set ended 0
    set broken ""
    while {$length < 100000} {
      lassign [scan_reach $net $port] found ended
      if {$ended && [llength $found] == 0} break
      if {[llength $found] != 1} {
        set broken "[llength $found] scan inputs after stage $length"
        break
      }
      set inst [lindex $found 0]
      if {[dict exists $chained [$inst getName]]} {
        set broken "flop [$inst getName] sits on two chains"
        break
      }
      dict set chained [$inst getName] $index
      if {[regexp $exclude [$inst getName]]} {
        fail "synchronizer flop [$inst getName] is on chain $index"
      }
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    if {$ended && $broken eq "" && $length > 0} {
      incr chains
      puts "     chain $index: $length flops"
    } else {
      fail "chain $index does not run from scan_in\[$index\] to $port ($broken)"
    }
  }
  set scan_flops 0
  set off_chain 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $chained [$inst getName]]} { incr off_chain }
    }
  }
  if {$chains == 8 && $off_chain == 0 && $scan_flops > 0} {
    pass "8 scan chains hold all $scan_flops scan flops"
  } else {
    fail "$chains complete chains, $off_chain of $scan_flops scan flops off every chain"
  }
}

if {$::failures > 0} {
  puts "check_floorplan: $::failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
