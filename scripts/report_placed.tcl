# Placed figures at SS: DB=X.odb openroad -exit -no_init THIS (from the repository root)

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/placed.odb"}]
if {![file exists $database]} {
  puts "FAIL missing database $database"
  exit 1
}

# Slow corner views, macros included
set library_process SS
source scripts/read_libraries.tcl
read_db $database
read_sdc constraints/lodwar_mcs_func.sdc
source flow/parasitics.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cells, area and Vt mix
set counts {cells 0 macros 0 taps 0 buffers 0 flops 0 L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^BUFx} $name]} { dict incr counts buffers }
  if {[regexp {^(SDFH|DFFH|ASYNC_DFFH)} $name]} { dict incr counts flops }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
puts "== cells"
puts [format "standard cells %d (buffers %d, flops %d), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts buffers] [dict get $counts flops] \
  [dict get $counts taps] [dict get $counts macros]]
puts [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "die %.2f x %.2f um, core %.0f um2, utilization %.1f%% (cells, taps and macros)" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $core_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
set total [dict get $counts cells]
puts [format "Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]

# Timing, skipped with TIMING=0
if {![info exists ::env(TIMING)] || $::env(TIMING)} {
  puts "== setup (func, SS, placement parasitics, ideal clocks)"
  report_wns
  report_tns
  report_checks -path_delay max -path_group mclk -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -path_group mclk -fields {fanout cap slew} -digits 1

  # Violating endpoints by block
  set blocks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    set parts [split $end .]
    set key [expr {[string match g_channel* $end] ? [join [lrange $parts 0 2] .] : [lindex $parts 0]}]
    dict incr blocks $key
  }
  puts "== violating endpoints by block"
  foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $blocks] {
    puts [format "%6d %s" $value $key]
  }

  puts "== ports"
  report_checks -path_delay max -from [all_inputs] -format end -group_path_count 3
  report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3
}

# Congestion from a global route of the placed cells, skipped with CONGESTION=0
if {![info exists ::env(CONGESTION)] || $::env(CONGESTION)} {
  puts "== global route congestion"
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -congestion_iterations 30 -allow_congestion -verbose
}
