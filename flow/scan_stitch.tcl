# Scan stitching by location: seven mclk chains and one cfg_clk chain

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

# Walk a clock net back through clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# The net that a new load of a port should join: behind the port buffer if there is one
proc port_load_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# A buffer for a chain end, placed just inside the core beside its port
proc port_buffer {block master name port} {
  set core [$block getCoreArea]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set y [[lindex [$pin getBoxes] 0] yMin]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {[$core xMin] + 1000}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a tie cell left without a load
proc drop_tie {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# Drive an output port from a net, through the port's own buffer
proc drive_port {block master port net index} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      if {$old ne "NULL"} {
        foreach driver [$old getITerms] {
          drop_tie [$driver getInst]
        }
      }
      return
    }
    $iterm disconnect
    drop_tie $inst
  }
  set buffer [port_buffer $block $master scan_out_buffer_$index $port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Scan flops by clock
set mclk_flops {}
set cfg_clk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $x $y $inst]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    mclk { lappend mclk_flops $entry }
    cfg_clk { lappend cfg_clk_flops $entry }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}

# mclk: seven bands from south to north of equal flop count. Each chain runs east along the
# lower half of its band and back west along the upper half, so it starts and ends near the
# scan pins on the west edge.
set chains {}
set mclk_flops [lsort -integer -index 1 $mclk_flops]
set total [llength $mclk_flops]
for {set band 0} {$band < 7} {incr band} {
  set first [expr {$band * $total / 7}]
  set last [expr {($band + 1) * $total / 7 - 1}]
  set members [lrange $mclk_flops $first $last]
  set middle [expr {[llength $members] / 2}]
  set outward [lsort -integer -index 0 [lrange $members 0 [expr {$middle - 1}]]]
  set homeward [lsort -integer -decreasing -index 0 [lrange $members $middle end]]
  lappend chains [concat $outward $homeward]
}
lappend chains [lsort -integer -index 0 $cfg_clk_flops]

# Stitch
set scan_enable [port_load_net $block scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set input [port_load_net $block scan_in\[$index\]]
  if {[llength [$input getITerms]] == 0} {
    set buffer [port_buffer $block $buffer_master scan_in_buffer_$index scan_in\[$index\]]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block scan_chain_${index}_in]
    [$buffer findITerm Y] connect $input
  }
  set previous $input
  foreach entry $chain {
    set inst [lindex $entry 2]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
      $output connect $previous
    }
    puts $report "$index [$inst getName]"
  }
  drive_port $block $buffer_master scan_out\[$index\] $previous $index
  puts "Scan: chain $index has [llength $chain] flops"
  incr index
}
close $report
