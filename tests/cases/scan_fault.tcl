# Faulty copy of a flow database for the scan shift check: chain 2 loses a link, chain 5 a flop

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chain members in list order. Names keep their backslashes, so lines are split by regexp.
set members {}
set in [open $::env(SCAN_CHAINS)]
while {[gets $in line] >= 0} {
  if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
    puts "ERROR: cannot parse chain list line: $line"
    exit 1
  }
  dict lappend members $index $name
}
close $in

proc member {members index position} {
  set chain [dict get $members $index]
  set inst [[ord::get_db_block] findInst [lindex $chain $position]]
  if {$inst eq "NULL"} {
    puts "ERROR: chain $index position $position is not in the database"
    exit 1
  }
  return $inst
}

# Chain 2: the middle flop's scan input is left open
set middle [expr {[llength [dict get $members 2]] / 2}]
set open_flop [member $members 2 $middle]
[$open_flop findITerm SI] disconnect
puts "Chain 2: scan input of [$open_flop getName] left open"

# Chain 5: the flop after the middle one takes the middle one's scan input, so the middle flop
# drops out and the chain is one flop short
set middle [expr {[llength [dict get $members 5]] / 2}]
set skipped [member $members 5 $middle]
set next [member $members 5 [expr {$middle + 1}]]
set input [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $input
puts "Chain 5: [$skipped getName] bypassed"

write_db $::env(FAULT_DB)
