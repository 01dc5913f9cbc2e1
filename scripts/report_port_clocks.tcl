# Clock insertion delay at the port registers of each interface, at one corner:
# DB=X.odb SPEF=Y.spef CORNER=slow|fast openroad -exit -no_init THIS
# Every data port must reach its register through buffers alone. The spread is reported for the
# integration notes; sign-off judges it.

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![file exists $database]} {
  puts "FAIL missing database $database"
  exit 1
}
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default {
    puts "FAIL unknown corner $corner"
    exit 1
  }
}

set library_process $process
source scripts/read_libraries.tcl
read_db $database
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/lodwar_mcs_func.sdc

set block [ord::get_db_block]
set failures 0

# Register behind a data port, through buffers only. Unused inputs (the byte offset of the
# request address) and outputs tied to a constant are told apart.
proc port_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {$net eq "NULL" || ($input && [llength [$net getITerms]] == 0)} {
    return "unused"
  }
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFFH)} $master]} {
        return $inst
      }
      if {[regexp {^TIE(HI|LO)} $master]} {
        return "constant"
      }
      if {![regexp {^(BUF|INV|HB[0-9])} $master]} {
        return "logic [$inst getName] ($master)"
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && $input} { set next [$other getNet] }
        if {[$other isInputSignal] && !$input} { set next [$other getNet] }
      }
      if {$input} break
    }
    if {!$input && $next eq "NULL"} break
    set net $next
  }
  return ""
}

# Late clock arrival at a register's clock pin
proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} { return "" }
  return [get_property $pin arrival_max_rise]
}

# A built tree has buffers named by the tree builder
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr tree_buffers }
}
if {$tree_buffers == 0} {
  puts "FAIL no clock tree in $database"
  exit 1
}
report_wns

# Every register of each clock, for the mean that the port budgets count from
set clock_arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set arrival [clock_arrival $inst]
  if {$arrival eq ""} continue
  set clock [expr {[regexp {^(u_reg_port|u_cfg_reset)[.]} [$inst getName]] ? "cfg_clk" : "mclk"}]
  dict lappend clock_arrivals $clock $arrival
}

set groups {
  host {host_*}
  dfi0 {dfi0_*}
  dfi1 {dfi1_*}
  dp0 {dp0_*}
  dp1 {dp1_*}
  reg {reg_*}
}
set skipped {unused 0 constant 0}
puts "Port registers at the $corner corner of $database (insertion delay in ps)"
puts [format "%-6s %8s %8s %8s %8s %8s" interface registers min mean max spread]
foreach {group pattern} $groups {
  set arrivals {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] ne "SIGNAL"} continue
    if {[string match *init_complete $name]} continue
    set register [port_register $bterm]
    if {$register in {unused constant}} {
      dict incr skipped $register
      continue
    }
    if {$register eq "" || [string match "logic *" $register]} {
      puts "FAIL port $name reaches [expr {$register eq "" ? "no register" : $register}]"
      incr failures
      continue
    }
    set arrival [clock_arrival $register]
    if {$arrival eq ""} {
      puts "FAIL no timed path from the register of $name"
      incr failures
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL no registers found for $group"
    incr failures
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}
dict for {clock arrivals} $clock_arrivals {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    $mean [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts "Ports left out: [dict get $skipped unused] unused inputs, [dict get $skipped constant] constant outputs"
if {$failures > 0} {
  puts "report_port_clocks: $failures failures"
  exit 1
}
puts "report_port_clocks: done"
