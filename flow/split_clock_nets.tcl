# Clock leaves with slow edges, split on the routed database ahead of timing repair.
# The tree builder sizes a leaf by its sink count, so a leaf that also drives a write-buffer
# macro's two clock pins (25 fF each) or whose sinks spread along a pool field's gated clock
# reaches 70 to 100 ps at SS. Sign-off judges clock slew at TT against 60 ps, and on r10 the
# SS figure of a clock pin was 1.24 to 1.36 times its TT figure, so a leaf is split when a
# load reaches 60 ps at SS. Macro clock pins get a buffer of their own beside them. Otherwise
# the half of the loads farthest from the driver moves to a new buffer at their centre.
# Only clock pins of registers, gates and macros count, so trunk nets stay as built, and a
# net driven from the port has no driver cell to split from.

set clock_split_slew 60.0
set clock_split_cell BUFx12_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $clock_split_slew} {
    lappend split_nets [list [$net getName] $worst]
  }
}
puts "Clock split: [llength $split_nets] leaves over $clock_split_slew ps"

set split_index 0
foreach entry $split_nets {
  lassign $entry net_name worst
  set net [$block findNet $net_name]
  set driver_xy {}
  set macro_loads {}
  set cell_loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver_xy [list $x $y]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_loads [list [$iterm getName] $x $y]
    } else {
      lappend cell_loads [list [$iterm getName] $x $y]
    }
  }
  if {$driver_xy eq ""} continue

  if {[llength $macro_loads] > 0} {
    set moved $macro_loads
  } else {
    lassign $driver_xy driver_x driver_y
    set by_distance {}
    foreach load $cell_loads {
      lassign $load name x y
      lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load]
    }
    set by_distance [lsort -real -decreasing -index 0 $by_distance]
    set moved {}
    foreach item [lrange $by_distance 0 [expr {([llength $by_distance] + 1) / 2 - 1}]] {
      lappend moved [lindex $item 1]
    }
  }

  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $moved {
    lassign $load name x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins $name]
  }
  set centre_x [expr {double($sum_x) / [llength $moved] / $dbu}]
  set centre_y [expr {double($sum_y) / [llength $moved] / $dbu}]
  insert_buffer -buffer_cell $clock_split_cell -load_pins $pins -location [list $centre_x $centre_y] \
    -buffer_name clock_split_$split_index -net_name clock_split_net_$split_index
  set new_net [[$block findITerm [lindex $moved 0 0]] getNet]
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  if {![string match clock_split_* $buffer]} {
    error "Clock split: no new buffer drives [lindex $moved 0 0]"
  }
  $new_net setSigType CLOCK
  puts [format "Clock split: %s at %.1f ps, %d loads moved to %s at (%.1f, %.1f)" \
    $net_name $worst [llength $moved] $buffer $centre_x $centre_y]
  incr split_index
}
