# Die and core sized from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, with every flop that scan will swap counted as its SDFH twin.
# Buffers are left out when the floorplan step removes them, or the core comes out about
# three points under its target (44.2% against 47% on the first full run).
set drop_buffers [expr {[info exists ::env(REMOVE_ABC_BUFFERS)] && $::env(REMOVE_ABC_BUFFERS)}]
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$drop_buffers && [string match BUFx* [$master getName]]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![regexp $::env(LODWAR_SCAN_EXCLUDE) [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr swapped
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core from the target utilization, die at exactly 1.5:1 with an equal margin all round
set margin $::env(LODWAR_CORE_MARGIN)
set aspect $::env(LODWAR_ASPECT)
set core_target [expr {($cell_area + $macro_area) / ($::env(LODWAR_UTILIZATION) / 100.0)}]
set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [expr {(sqrt($linear * $linear + 4.0 * $aspect * $core_target) - $linear) / (2.0 * $aspect)}]

# Die height is a whole number of double rows, so the width lands on the site grid too
set row_pair 0.54
set die_height [expr {round(($core_height + 2 * $margin) / $row_pair) * $row_pair}]
set die_width [expr {$die_height * $aspect}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Floorplan: cells %.1f um2 (%d flops counted as SDFH), macros %.1f um2" \
  $cell_area $swapped $macro_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
