# Setup and hold repair after the tree and after global routing.
# On the first trees of this block, hold repair stalled on a few scan-input endpoints and went
# on adding buffers elsewhere without gain, so hold repair gets an iteration cap, and each
# endpoint that it leaves gets a delay cell at its pin.
proc lodwar_repair {} {
  repair_timing_helper -setup
  repair_timing_helper -hold -max_iterations 3500

  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[string first / [get_full_name $pin]] < 0} continue
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net [get_full_name $net] -load_pins [get_full_name $pin]
    incr mended
  }
  puts "Repair: $mended hold endpoints mended with a delay cell"
  if {$mended > 0} {
    repair_timing_helper -hold -max_iterations 500
  }
}
