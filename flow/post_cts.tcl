# SRAM clock pins join the register tree, then timing is repaired against the built tree

set block [ord::get_db_block]

# Leaf nets of the ungated mclk tree and the registers on them
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && [string match BUF* [$driver getName]]} {
    lappend leaves [list {*}[$inst getLocation] $net]
  }
}

# Each pin takes the leaf of the nearest register
foreach iterm $::lodwar_sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "CTS: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LODWAR_SDC)
estimate_parasitics -placement

# Setup and hold repair. Hold buffers land mostly on the port inputs, the SRAM inputs in the
# pin channels and the pools' gated fields.
source [file join [file dirname [info script]] repair.tcl]
lodwar_repair placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
