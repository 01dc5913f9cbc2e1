# Wire parasitics before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 at about 19
set_wire_rc -clock -layer M5

# Signal wire capacitance, raised by 1.25 on M2 to M7 and in the placement estimate. Against
# r12's extraction the platform's values read 1.20 times too little over all nets and 1.25 times
# on nets of 3 to 10 fF, and r10's setup fell by 80 ps from global routing to extraction. The
# clock wire above keeps the platform's M5 values.
set wire_cap_scale 1.25
set scaled {}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]
    lappend scaled $layer
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]
    lappend scaled signal
  }
}
close $rc_file
if {[lsort $scaled] ne {M2 M3 M4 M5 M6 M7 signal}} {
  error "parasitics.tcl: expected M2 to M7 and the signal wire in setRC.tcl, found: $scaled"
}
