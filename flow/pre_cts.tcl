# SRAM clock pins leave the tree build. The tree builder would give the 14 macros a tree of
# their own, clocked well apart from the registers, so they join the register tree after it.

set block [ord::get_db_block]
set ::lodwar_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::lodwar_sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "CTS: [llength $::lodwar_sram_clock_pins] SRAM clock pins held back from the tree"

# Long clock wires go on M5, as the parasitics assume
set_wire_rc -clock -layer M5
