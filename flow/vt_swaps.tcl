# Slew and hold repair by Vt swaps alone, for the timing ECO on a routed database. A cell keeps
# its layout across the L, R and SL flavours, so nothing needs routing. Clock tree cells and
# clock gates are never swapped.

# The inst's cell in another Vt flavour, or "" where the library has none
proc vt_flavour {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$vt" other] || $other eq $name} {
    return ""
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

proc vt_of {inst} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    return ""
  }
  return $vt
}

proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_vt {inst vt} {
  set cell [vt_flavour $inst $vt]
  if {$cell eq ""} {
    return 0
  }
  return [replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$cell] 0]]
}

# The database keeps the brackets of flattened names escaped, which reports leave out
proc pin_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "vt_swaps: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "vt_swaps: no pin $name"
  }
  return $iterm
}

# Load pins over their max slew, from the checker's own report. Any line that is neither a
# heading nor a violator stops the round.
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "vt_swaps: unparsed line in the slew report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Each net with a load over its max slew gets a driver of the fastest flavour
proc repair_slew_by_vt {} {
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    puts "Vt slew round $round: [llength $pins] pins over"
    if {[llength $pins] == 0} {
      return 0
    }
    set swapped 0
    foreach pin $pins {
      set net [[pin_iterm $pin] getNet]
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [is_clock_cell $driver] || [vt_of $driver] eq "SL"} {
          continue
        }
        if {[swap_vt $driver SL]} {
          puts "Vt slew: [$driver getName] to [[$driver getMaster] getName] for $pin"
          incr swapped
        }
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  set left [llength [slew_violators]]
  puts "Vt slew: $left pins left over"
  return $left
}

# The next slower flavour, or "" for R
proc slower_vt {vt} {
  return [dict get {SL L L R R ""} $vt]
}

# Cells on the worst early path into each endpoint below the hold margin get a slower flavour,
# from the launch side on, where the cell's worst setup slack, and the block's, keep setup_reserve
# after the swap
proc repair_hold_by_vt {hold_margin setup_reserve} {
  # No swap may take the worst setup slack under the reserve, or under its start if lower
  set setup_floor [expr {min($setup_reserve, [sta::worst_slack_cmd max] * 1e12)}]
  for {set round 1} {$round <= 4} {incr round} {
    # Path ends live only until the next query, so their pins are taken first
    set paths {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max $hold_margin] {
      set outputs {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      lappend paths [list [get_property $end endpoint] $outputs]
    }
    puts "Vt hold round $round: [llength $paths] endpoints below $hold_margin ps"
    if {[llength $paths] == 0} {
      return 0
    }
    set swapped 0
    foreach path $paths {
      lassign $path endpoint outputs
      foreach pin $outputs {
        if {[get_property $endpoint slack_min] >= $hold_margin} {
          break
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set vt [slower_vt [vt_of $inst]]
        if {$vt eq "" || [is_clock_cell $inst]} {
          continue
        }
        set old [[$inst getMaster] getName]
        if {![swap_vt $inst $vt]} {
          continue
        }
        set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
        if {[get_property $pin slack_max] < $setup_reserve || $worst < $setup_floor} {
          puts [format "Vt hold: %s kept as %s, setup at its output %.2f ps, worst %.2f ps" [$inst getName] \
            $old [get_property $pin slack_max] $worst]
          replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$old] 0]
          continue
        }
        puts [format "Vt hold: %s to %s for %s, hold slack %.2f ps, worst setup %.2f ps" [$inst getName] \
          [[$inst getMaster] getName] [get_full_name $endpoint] [get_property $endpoint slack_min] $worst]
        incr swapped
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts "Vt hold: $left endpoints left below 0 ps"
  return $left
}
