# Scan flop swap and the M7 reservation

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap every plain flop for its scan twin, under the same name. SDFH has pins that DFFHQN
# lacks, so odb cannot swap the master in place. SE and SI stay open until the chains are
# stitched after global placement, when the flops have their places.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $::env(LODWAR_SCAN_EXCLUDE) $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH, $kept synchronizer flops kept"

# M7: the top level owns every third track from the die's west edge, so the block's own
# tracks skip them. Routing blockages follow once the grid is in (post_pdn.tcl).
set m7 [[$db getTech] findLayer M7]
set pitch 0.064
set first 0.016
set reserved_first [expr {$first + $::env(LODWAR_M7_RESERVED_PHASE) * $pitch}]
set grid [$block findTrackGrid $m7]
if {$grid ne "NULL"} {
  odb::dbTrackGrid_destroy $grid
}
foreach phase {1 2} {
  make_tracks M7 -x_offset [expr {$reserved_first + $phase * $pitch}] -x_pitch [expr {3 * $pitch}] \
    -y_offset $first -y_pitch $pitch
}
