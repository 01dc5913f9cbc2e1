# SRAM clock pins join the register tree, then timing is repaired against the built tree

set block [ord::get_db_block]

# A clock net reached from the mclk pin through buffers alone, with no clock gate on the way
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "mclk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Leaf nets of the ungated mclk tree and the registers on them
set leaves {}
set leaf_kind {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_kind [$net getName]]} {
    dict set leaf_kind [$net getName] [ungated_leaf $net]
  }
  if {[dict get $leaf_kind [$net getName]]} {
    lappend leaves [list {*}[$inst getLocation] $net]
  }
}

# Each pin takes the leaf of the nearest register whose leaf no other macro has taken. In r08
# two macros' four clock pins landed on one leaf, and its 12 registers (dp1 port registers)
# were clocked up to 74 ps after the mean.
set taken {}
foreach iterm $::lodwar_sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set macro [[$iterm getInst] getName]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] ne $macro} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  dict set taken [$best getName] $macro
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
lodwar_repair placement $::env(HOLD_SLACK_MARGIN) 3
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
