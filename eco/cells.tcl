# Cell states of the ECO revision against the base, and the count of touched cells

# Each placed cell's master, place and connections, fill aside
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Changes since the base: counts of cells added, removed, resized and moved, the nets whose
# connections changed, and every net of a resized or moved cell
proc compare_cells {before after clock_cells} {
  set counts {added 0 removed 0 resized 0 moved 0}
  set connection_nets {}
  set cell_nets {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      dict for {pin net} [lindex $state 4] { dict set connection_nets $net 1 }
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict incr counts resized
    } elseif {[lrange $old 1 3] ne [lrange $state 1 3]} {
      dict incr counts moved
    } elseif {[lindex $old 4] ne [lindex $state 4]} {
      # A clock gate's enable may take a new net from the repair, but no clock pin may change
      set old_pins [lindex $old 4]
      set new_pins [lindex $state 4]
      set changed {}
      dict for {pin net} $new_pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
          dict set connection_nets $net 1
          lappend changed $net
        }
      }
      dict for {pin net} $old_pins {
        if {![dict exists $new_pins $pin] || [dict get $new_pins $pin] ne $net} {
          dict set connection_nets $net 1
          lappend changed $net
        }
      }
      if {[dict exists $clock_cells $name]} {
        foreach net_name $changed {
          set net [[ord::get_db_block] findNet $net_name]
          if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            error "ECO: clock cell $name connected differently at $net_name"
          }
        }
      }
      continue
    } else {
      continue
    }
    if {[dict exists $clock_cells $name]} {
      error "ECO: clock cell $name changed"
    }
    dict for {pin net} [lindex $old 4] { dict set cell_nets $net 1 }
    dict for {pin net} [lindex $state 4] { dict set cell_nets $net 1 }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      if {[dict exists $clock_cells $name]} {
        error "ECO: clock cell $name removed"
      }
      dict for {pin net} [lindex $state 4] { dict set connection_nets $net 1 }
    }
  }
  return [dict merge $counts [dict create connection_nets $connection_nets cell_nets $cell_nets]]
}

# Touched cells against the base, at most 3% of its standard cells; returns the changes
proc count_touched {before standard_cells clock_cells} {
  set changes [compare_cells $before [cell_states] $clock_cells]
  set touched 0
  foreach kind {added removed resized moved} {
    incr touched [dict get $changes $kind]
  }
  set touched_percent [expr {100.0 * $touched / $standard_cells}]
  puts [format "ECO: touched cells %d (%d added, %d removed, %d resized, %d moved) of %d standard cells, %.2f%%" \
    $touched {*}[lmap kind {added removed resized moved} {dict get $changes $kind}] $standard_cells $touched_percent]
  if {$touched_percent > 3.0} {
    error "ECO: touched cells over 3% of the standard cells"
  }
  return $changes
}

# A cell's master, place and orientation, with the master's Vt flavour left out
proc layout_of {state} {
  regsub {_ASAP7_75t_(L|R|SL)$} [lindex $state 0] {} master
  return [lreplace $state 0 0 $master]
}
