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

# Each macro's two clock pins get a leaf buffer of their own, beside them, driven from the net
# that feeds the leaf of the nearest register. On a register leaf the pins' 50 fF slowed the
# leaf to 74 to 124 ps at SS after routing (r15), and a buffer in series would clock the macro
# one stage late.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_pins {}
foreach iterm $::lodwar_sram_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set macro_index 0
dict for {macro iterms} $macro_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]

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
  set leaf_buffer ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} { set leaf_buffer [$leaf_iterm getInst] }
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_index]
  set net [odb::dbNet_create $block clknet_macro_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s clock pins on clkbuf_macro_%d, fed from %s beside %s, %.1f um away" \
    $macro $macro_index [$parent getName] [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
  incr macro_index
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LODWAR_SDC)
estimate_parasitics -placement

# Slow leaves are split before the repair sees the tree. The threshold is 45 ps at SS on
# estimates, since the tree's wires grew 10 to 35% from placement to global route (r14).
source [file join [file dirname [info script]] split_clock_nets.tcl]
if {[split_clock_leaves 45.0 cts] > 0} {
  estimate_parasitics -placement
}

# Setup and hold repair. Hold buffers land mostly on the port inputs, the SRAM inputs in the
# pin channels and the pools' gated fields.
source [file join [file dirname [info script]] repair.tcl]
lodwar_repair placement $::env(HOLD_SLACK_MARGIN) 3
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
