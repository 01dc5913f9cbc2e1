# Setup and hold repair after the tree and after global routing.
# On the first trees of this block, hold repair fixed nearly every endpoint within about 3,200
# buffers (2.3% of the instances), then stalled on a scan input and went on adding buffers
# without gain. Hold repair therefore stops at 3% of the instances in buffers, and each endpoint
# that it leaves gets delay cells at its own pin, one more in each round. The argument names the
# parasitics: placement after the tree, global_routing after global routing.
proc lodwar_repair {parasitics} {
  repair_timing_helper -setup
  if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
    puts "Repair: hold repair stopped: $message"
  }

  for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[string first / [get_full_name $pin]] >= 0} {
        lappend pins $pin
      }
    }
    puts "Repair: round $round, [llength $pins] hold endpoints left"
    if {[llength $pins] == 0} break
    # Named explicitly: left to insert_buffer, the name of a cell in a flattened module crashed it
    set index 0
    foreach pin $pins {
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_full_name $pin] \
        -buffer_name hold_mend_${parasitics}_${round}_$index -net_name hold_mend_${parasitics}_${round}_$index
      incr index
    }
    estimate_parasitics -$parasitics
  }
  report_worst_slack -min
}
