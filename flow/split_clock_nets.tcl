# Clock leaves with slow edges.
# The tree builder sizes a leaf by its sink count, so a leaf whose sinks spread along a pool
# field's gated clock, or that also drives a write-buffer macro's two clock pins (25 fF each),
# reaches 70 to 200 ps at SS after routing (r15). Sign-off judges clock slew at TT against
# 60 ps, and on r10 the SS figure of a clock pin was 1.24 to 1.36 times its TT figure.
# Macro clock pins that share a leaf with registers move to a buffer of their own beside them.
# Otherwise the loads more than 20 um from the driver move to new buffers, one for each 20 um
# tile that holds such loads, at their centre. Halving the loads instead left the far flops of a
# pool field on a long wire and built chains of six buffers over three passes (r17's first tree).
# Where no load is that far, the farther half moves. Only clock pins of registers, gates and
# macros count, so trunk nets stay as built, and a net driven from the port has no driver cell
# to split from. The new buffers are named clkbuf_split_<prefix>_<n>, so the tree's Vt check
# counts them. Returns the number of buffers added.
proc split_clock_leaves {threshold prefix {reach 20.0}} {
  set block [ord::get_db_block]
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
    if {$worst > $threshold} {
      lappend split_nets [list [$net getName] $worst]
    }
  }
  puts "Clock split: [llength $split_nets] leaves over $threshold ps"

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
    if {[llength $cell_loads] == 0 || ([llength $macro_loads] == 0 && [llength $cell_loads] < 2)} continue

    lassign $driver_xy driver_x driver_y
    set groups {}
    if {[llength $macro_loads] > 0} {
      lappend groups $macro_loads
    } else {
      set tiles {}
      set by_distance {}
      foreach load $cell_loads {
        lassign $load name x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend by_distance [list $distance $load]
        if {$distance > $reach * $dbu} {
          dict lappend tiles [list [expr {int($x / ($reach * $dbu))}] [expr {int($y / ($reach * $dbu))}]] $load
        }
      }
      if {[dict size $tiles] > 0} {
        set groups [dict values $tiles]
      } else {
        set by_distance [lsort -real -decreasing -index 0 $by_distance]
        set far {}
        foreach item [lrange $by_distance 0 [expr {([llength $by_distance] + 1) / 2 - 1}]] {
          lappend far [lindex $item 1]
        }
        lappend groups $far
      }
    }

    foreach moved $groups {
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
      set name clkbuf_split_${prefix}_$split_index
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $centre_x $centre_y] \
        -buffer_name $name -net_name clknet_split_${prefix}_$split_index
      set new_net [[$block findITerm [lindex $moved 0 0]] getNet]
      set buffer ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [[$iterm getInst] getName]
        }
      }
      if {[string first $name $buffer] < 0} {
        error "Clock split: no new buffer drives [lindex $moved 0 0]"
      }
      $new_net setSigType CLOCK
      puts [format "Clock split: %s at %.1f ps, %d loads moved to %s at (%.1f, %.1f)" \
        $net_name $worst [llength $moved] $buffer $centre_x $centre_y]
      incr split_index
    }
  }
  return $split_index
}
