# Channel 1's data-path bus to the east half of the south edge, under channel 1's macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]

# Channel 1's macros, named as at macro placement
set buffer_west $die_width
set payload_west $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {channel[^0-9]{0,2}1} [$inst getName]]} {
    continue
  }
  set west [expr {double([[$inst getBBox] xMin]) / $dbu}]
  if {[regexp {payload} [$inst getName]]} {
    set payload_west [expr {min($payload_west, $west)}]
  } else {
    set buffer_west [expr {min($buffer_west, $west)}]
  }
}
if {$buffer_west < $die_width / 2.0 || $payload_west <= $buffer_west} {
  error [format "channel 1's macros are not in the south-east quadrant (write buffers from %.2f um, payload from %.2f um)" \
    $buffer_west $payload_west]
}

# Spread the ports of each pattern in turn along one stretch of the south edge, on M5 tracks.
# Shapes as at floorplan: M5, 0.024 by 0.240 um, on the die edge.
proc place_south {patterns from to} {
  set block [ord::get_db_block]
  set track_pitch 0.048
  set track_offset 0.012
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {[llength $group] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $track_pitch} {
    error "$count ports of $patterns do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %4d %-24s south %7.2f to %7.2f um" $count [lindex $patterns 0] $from $to]
  return $names
}

# Write data under the write-buffer columns, tags under the payload column, each bus in bit order
# from west to east
set moved_ports [place_south {dp1_wr_data* dp1_wr_be* dp1_wr_valid dp1_wr_last} $buffer_west $payload_west]
lappend moved_ports {*}[place_south {dp1_tag_valid dp1_tag_write dp1_tag_id* dp1_tag_source* dp1_tag_qos*
  dp1_tag_critical dp1_tag_error} $payload_west $core_east]

set all_ports {}
foreach bterm [$block getBTerms] {
  if {[string match dp1_* [$bterm getName]]} {
    lappend all_ports [$bterm getName]
  }
}
if {[llength $all_ports] != [llength $moved_ports]} {
  error "[llength $moved_ports] of [llength $all_ports] dp1_* ports placed"
}
