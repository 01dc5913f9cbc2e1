# Repeaters for far loads of slow data nets, for the timing ECO on a routed database.
# A net whose driver sits beside a few of its loads while the rest stand far off has a slew set
# by its wire, which no driver flavour can mend. r18's net31447 ran 204 um with 234 vias through
# the congested pool area to reach loads 50 um away, 604 ps at SS where its global route had
# read under 288 ps. The loads over the slew limit that stand more than reach um from the driver
# move to new buffers, one for each cluster of them (loads within half the reach of another),
# placed at its centre. Clock nets are left to split_clock_nets.tcl. Needs slew_violators and
# pin_iterm from vt_swaps.tcl. Returns the number of buffers added.
proc repeat_far_loads {reach prefix {buffer_cell BUFx6f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set nets {}
  foreach pin [slew_violators] {
    set iterm [pin_iterm $pin]
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK"} {
      dict lappend nets [$net getName] $iterm
    }
  }
  puts "Far loads: [dict size $nets] data nets with a pin over the slew limit"

  set added 0
  dict for {net_name slow_iterms} $nets {
    set net [$block findNet $net_name]
    set driver_xy {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set driver_xy [list $x $y]
      }
    }
    if {$driver_xy eq ""} {
      puts "Far loads: $net_name has no driver cell, left as it is"
      continue
    }

    lassign $driver_xy driver_x driver_y
    set far {}
    foreach iterm $slow_iterms {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        lappend far [list [$iterm getName] $x $y]
      }
    }
    if {[llength $far] == 0} {
      puts "Far loads: $net_name has no slow load beyond $reach um, left as it is"
      continue
    }

    # Clusters by single linkage: a load joins every cluster that holds a load within half the
    # reach of it, and those clusters merge
    set link [expr {$reach * $dbu / 2.0}]
    set clusters {}
    foreach load $far {
      lassign $load name x y
      set joined [list $load]
      set others {}
      foreach cluster $clusters {
        set near 0
        foreach member $cluster {
          if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $link} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend joined {*}$cluster
        } else {
          lappend others $cluster
        }
      }
      set clusters [linsert $others end $joined]
    }

    foreach moved $clusters {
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
      set name repeater_${prefix}_$added
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $centre_x $centre_y] \
        -buffer_name $name -net_name net_${prefix}_$added
      set new_net [[$block findITerm [lindex $moved 0 0]] getNet]
      if {$new_net eq $net} {
        error "Far loads: no new buffer drives [lindex $moved 0 0]"
      }
      set buffer ""
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [[$iterm getInst] getName]
        }
      }
      puts [format "Far loads: %s, %d loads moved to %s at (%.1f, %.1f)" \
        $net_name [llength $moved] $buffer $centre_x $centre_y]
      incr added
    }
  }
  return $added
}
