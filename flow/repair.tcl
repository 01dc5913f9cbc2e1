# Setup and hold repair after the tree and after global routing.
# On the first trees of this block, hold repair fixed nearly every endpoint within about 3,200
# buffers (2.3% of the instances), then stalled on a scan input and went on adding buffers
# without gain, about one an iteration. Hold repair therefore stops at a share of the instances
# in buffers (buffer_percent), and each endpoint that it leaves below zero gets delay cells at
# its own pin, one more in each round. After global routing the same stall began at +6.8 ps,
# short of the 15 ps margin, so that round aims at a smaller margin and a smaller share.
# parasitics: placement after the tree, global_routing after global routing.
proc lodwar_repair {parasitics hold_margin buffer_percent} {
  repair_timing_helper -setup
  if {[catch {repair_timing_helper -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent} message]} {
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
