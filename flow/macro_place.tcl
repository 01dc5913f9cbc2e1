# SRAM macros in the east region, two rows of mirrored pairs per channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Find the macros by master, channel and use
set payload_read {}
set payload_write {}
set write_buffer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {channel[^0-9]{0,2}([01])} [$inst getName] -> channel]} {
    error "macro [$inst getName] names no channel"
  }
  if {$master eq "fakeregfile_32x46"} {
    dict lappend payload_write $channel $inst
  } elseif {[regexp {read_payload} [$inst getName]]} {
    dict lappend payload_read $channel $inst
  } else {
    dict lappend write_buffer $channel [list [$inst getName] $inst]
  }
}

foreach channel {0 1} {
  if {[llength [dict get $write_buffer $channel]] != 5
      || [llength [dict get $payload_read $channel]] != 1
      || [llength [dict get $payload_write $channel]] != 1} {
    error "channel $channel does not have five write-buffer and two payload macros"
  }
}

# Columns from the east edge: a strip for the port registers, then two mirrored pairs.
# The pin channels share what is left of the region, and must stay at least 8 um wide.
set macro_width 8.36
set macro_height 28.0
set east_strip 4.32
set back_gap 2.16
set keep_out 2.16
set region_west [expr {$die_width - $::env(LODWAR_MACRO_REGION)}]
set channel [expr {($core_east - $east_strip - $region_west - $keep_out - 4 * $macro_width - $back_gap) / 2.0}]
set channel [expr {floor($channel / 0.054) * 0.054}]
if {$channel < 8.0} {
  error [format "pin channel of %.2f um is under 8 um" $channel]
}
set column3 [expr {$core_east - $east_strip - $macro_width}]
set column2 [expr {$column3 - $channel - $macro_width}]
set column1 [expr {$column2 - $back_gap - $macro_width}]
set column0 [expr {$column1 - $channel - $macro_width}]

# Rows hug the north and south edges, with a strip for the port registers along each edge
# that shrinks first when the core is short
set row_gap 2.16
set spare [expr {$core_north - $core_south - 4 * $macro_height - 3 * $row_gap}]
set edge_strip [expr {min(3.24, floor($spare / 2.0 / 0.27) * 0.27)}]
if {$edge_strip < 1.08} {
  error [format "core of %.2f um is too short for four macro rows" [expr {$core_north - $core_south}]]
}
set north_upper [expr {$core_north - $edge_strip - $macro_height}]
set north_lower [expr {$north_upper - $row_gap - $macro_height}]
set south_lower [expr {$core_south + $edge_strip}]
set south_upper [expr {$south_lower + $macro_height + $row_gap}]

proc put {inst x y orient} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.270) * 0.270}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Channel 0, north-east: pins of each pair face the channel between them
set buffers [lmap pair [lsort -dictionary -index 0 [dict get $write_buffer 0]] {lindex $pair 1}]
put [lindex $buffers 0] $column0 $north_upper MY
put [lindex $buffers 1] $column1 $north_upper R0
put [lindex $buffers 2] $column2 $north_upper MY
put [lindex [dict get $payload_read 0] 0] $column3 $north_upper R0
put [lindex $buffers 3] $column0 $north_lower MY
put [lindex $buffers 4] $column1 $north_lower R0
put [lindex [dict get $payload_write 0] 0] $column3 [expr {$north_lower + $macro_height - 16.8}] R0

# Channel 1, south-east, mirrored about the middle
set buffers [lmap pair [lsort -dictionary -index 0 [dict get $write_buffer 1]] {lindex $pair 1}]
put [lindex $buffers 0] $column0 $south_lower R180
put [lindex $buffers 1] $column1 $south_lower MX
put [lindex $buffers 2] $column2 $south_lower R180
put [lindex [dict get $payload_read 1] 0] $column3 $south_lower MX
put [lindex $buffers 3] $column0 $south_upper R180
put [lindex $buffers 4] $column1 $south_upper MX
put [lindex [dict get $payload_write 1] 0] $column3 $south_upper MX

puts [format "Macros: columns at %.2f %.2f %.2f %.2f um, pin channels %.2f um" \
  $column0 $column1 $column2 $column3 $channel]
