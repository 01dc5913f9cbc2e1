# Pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set macro_region $::env(LODWAR_MACRO_REGION)
set logic_east [expr {$die_width - $macro_region}]

# Spread a group of ports evenly over one stretch of an edge, snapped to the M4 or M5 tracks
proc place_group {patterns edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set track_pitch 0.048
  set track_offset 0.012
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  set count [llength $names]
  if {$count == 0} {
    error "no port matches $patterns"
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $track_pitch} {
    error "[llength $names] ports of $patterns do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.240} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.240} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $along] -pin_size {0.240 0.024} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.240 0.024} -force_to_die_boundary }
    }
    incr index
  }
  puts [format "Pins: %4d %-24s %-5s %7.2f to %7.2f um" $count [lindex $patterns 0] $edge $from $to]
}

# West edge: register port above the clocks and resets, test and scan below
set middle [expr {$die_height / 2.0}]
place_group {reg_*} west [expr {$middle + 6.0}] [expr {$die_height - 6.0}]
place_group {mclk mclk_rst_n cfg_clk cfg_rst_n} west [expr {$middle - 2.0}] [expr {$middle + 2.0}]
place_group {test_mode scan_en scan_in* scan_out*} west [expr {$middle - 14.0}] [expr {$middle - 4.0}]

# North edge: requests over the mapper, write data over channel 0's macros
set logic_centre [expr {$logic_east / 2.0}]
place_group {host_req_*} north [expr {$logic_centre - 18.0}] [expr {$logic_centre + 18.0}]
place_group {host_wd_*} north [expr {$logic_east + 2.0}] [expr {$die_width - 4.0}]

# South edge, west half only: each channel's DFI under its own logic
set half [expr {$die_width / 2.0}]
set channel_split [expr {min($logic_centre, $half - 12.0)}]
place_group {dfi0_*} south [expr {$channel_split - 22.0}] [expr {$channel_split - 4.0}]
place_group {dfi1_*} south [expr {$channel_split + 4.0}] [expr {min($channel_split + 22.0, $half - 1.0)}]

# East edge: channel 0's data path north of channel 1's
place_group {dp0_*} east [expr {$middle + 2.0}] [expr {$die_height - 3.0}]
place_group {dp1_*} east 3.0 [expr {$middle - 2.0}]

# Every signal port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}
