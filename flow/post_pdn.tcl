# M7 reservation: blockages over the top level's tracks, and no grid metal near them

set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set period [expr {round(0.192 * $dbu)}]
set first [expr {round((0.016 + $::env(LODWAR_M7_RESERVED_PHASE) * 0.064) * $dbu)}]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]

# The grid goes in first, because pdngen drops straps that come within spacing of a
# blockage, even where the spacing rule is met exactly
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set track [expr {$first + (int(floor(double([$box xMin] - $clearance - $first) / $period)) + 1) * $period}]
      if {$track < [$box xMax] + $clearance} {
        error [format "M7 strap of %s at %.3f um is within spacing of a reserved track" \
          [$net getName] [expr {double([$box xMin]) / $dbu}]]
      }
      incr straps
    }
  }
}

# Thin blockages keep the router's wrong-way M7 jogs off the reserved tracks too
set half [expr {[$m7 getWidth] / 2}]
set count 0
for {set x $first} {$x < [$die xMax]} {incr x $period} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr count
}
puts "M7: $count tracks reserved for the top level, $straps supply straps between them"
