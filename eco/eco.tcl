# Lodwar-MCS ECO revision on the routed base database: pins, repair and the nets to route again

source [file join [file dirname [info script]] session.tcl]
open_eco_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

# Pins of channel 1's data path move, and their nets lose their wires
source $eco_dir/pins.tcl
foreach name $moved_ports {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Clock tree: every clock net, every cell that drives one and the tree's dummy loads. They are
# marked dont_touch in the database, because get_cells does not find names with escaped
# brackets.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  dict set clock_nets [$net getName] 1
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || (![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock])} {
      dict set clock_cells [$inst getName] 1
      $inst setDoNotTouch 1
    }
  }
}
puts "ECO: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells set dont_touch"

# SRAMs stay where they are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}

# Fill cells leave room for the repair and come back after routing. They go before the
# parasitics are read, because the repair stops with EST-0104 (inconsistent parasitics
# state) when cells were removed after that.
remove_fillers

annotate_parasitics $::env(ECO_SPEF)
report_corners "ECO constraints, dp1 pins moved, before repair"

set before [cell_states]
set standard_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER CORE_WELLTAP}} {
    incr standard_cells
  }
}

# With ECO_REPAIR=vt (the default) the repair swaps Vt alone, for setup, slew and hold, so every
# cell keeps its layout and only the moved ports' nets are routed again. On r15's database
# the revision's budgets left setup at +24.1 ps on the flow's extraction, with estimates for
# the moved nets, and hold at -3.5 ps, as in the base.
set repair_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "vt"}]
if {$repair_mode eq "vt"} {
  repair_setup_by_vt 10 5
  repair_slew_by_vt
  repair_hold_by_vt 5 20
  repair_hold_by_delay_cell 5 20
} else {
  # Repair on extracted parasitics. The repair estimates every net that it changes, and every
  # net at a cell that it resizes, by a Steiner tree, which read 38 ps better than extraction of
  # the unchanged wires on the r10 database. Setup repair therefore runs in rounds, and the
  # parasitics are read again after each, with the nets whose connections changed taken up.
  # The margin covers the change that routing every signal net again brings to each path, as
  # in the base's timing ECO stage.
  # The HB delay cells serve hold repair only, as in the base's timing ECO stage
  set_placement_padding -global -left 0 -right 0
  set_dont_use [get_lib_cells HB*]
  repair_design -verbose
  set previous -1.0
  for {set round 1} {$round <= 8} {incr round} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -verbose
    take_up [dict keys [dict get [compare_cells $before [cell_states] $clock_cells] connection_nets]]
    annotate_parasitics $::env(ECO_SPEF)
    set worst [sta::worst_slack_cmd max]
    puts [format "ECO: setup round %d, worst slack %.2f ps" $round [expr {$worst * 1e12}]]
    if {$worst >= 0 || $worst <= $previous} break
    set previous $worst
  }

  # Hold is repaired to 5 ps rather than the flow's 15 ps, because only the changed nets carry
  # estimates here. On the r10 database the flow's margin took 3,409 buffers (2.3% of the
  # standard cells) for endpoints that already met hold.
  set hold_margin 5
  unset_dont_use [get_lib_cells HB*]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
    puts "ECO: hold repair stopped: $message"
  }

  # New and resized cells legalized
  set kept {}
  dict for {name state} $before {
    dict set kept $name [lrange $state 0 2]
  }
  legalize_new_cells $kept
}

# The base's cells are kept on file for the count after routing, which a resumed run makes too
set base_file [open $reports/eco_base_cells.tcl w]
puts $base_file [list set before $before]
puts $base_file [list set standard_cells $standard_cells]
puts $base_file [list set clock_cells $clock_cells]
close $base_file

set changes [count_touched $before $standard_cells $clock_cells]

# Timing as the repair leaves it, with the nets whose connections changed estimated and
# every other net on its extracted parasitics
take_up [dict keys [dict get $changes connection_nets]]
annotate_parasitics $::env(ECO_SPEF)
report_corners "ECO constraints, after repair"

# Kept as it stands for timing in mode func (make eco-timing), since the steps below take up
# the wires of many more nets, which are then only estimated
write_db [file rootname $::env(ECO_DB_OUT)]_timing.odb
# A cell whose Vt alone changed keeps its layout and its wires
set reroute [dict get $changes connection_nets]
if {$repair_mode ne "vt"} {
  set reroute [dict merge $reroute [dict get $changes cell_nets]]
}

# The signal nets of the cells beside a changed one in its row are routed again as well. The
# router has stopped on such a pin with DRT-1231 (no access point) when only the changed nets
# were taken up.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [layout_of [lrange [dict get $before $name] 0 3]] eq [layout_of $state]} continue
  lappend changed_cells $inst
}
set beside 0
foreach other [row_neighbours $changed_cells] {
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    if {![dict exists $reroute [$net getName]]} {
      dict set reroute [$net getName] 1
      incr beside
    }
  }
}

# Every net of a changed cell is routed again. A resized register takes its clock leaf's wire
# with it, though the leaf keeps its driver and sinks.
set taken_up [take_up [dict keys $reroute]]
set clock_leaves [llength [lmap name [dict keys $reroute] {expr {[dict exists $clock_nets $name] ? 1 : [continue]}}]]
puts "ECO: [dict size $reroute] nets to route again, $beside of them beside changed cells and $clock_leaves clock leaves;\
  $taken_up wires taken up"
write_db $repaired_db
