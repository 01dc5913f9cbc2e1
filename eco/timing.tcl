# Parasitics and slack reports shared by the ECO scripts

# The base's SPEF still holds the nets whose wires the ECO has taken up, so those are estimated
# again after it is read. Global-route estimates can't serve, because the resizer fails to build
# a tree from the global route of some nets whose pins share a routing cell (RSZ-0074).
# est::estimate_parasitic_net crashed (SIGSEGV in computeAverageCutResistance) in a session
# that had estimated no net before, which annotate_routed does.
proc annotate_parasitics {spef} {
  annotate_routed $spef

  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
  }
  sta::delays_invalid
  puts "Parasitics: $spef, $estimated nets without wires estimated"
}

proc report_corners {title} {
  puts "Timing: $title"
  foreach corner {WC BC} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  }
  report_tns -max
  report_tns -min
}
