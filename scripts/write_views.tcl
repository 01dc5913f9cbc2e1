# Hand-off views of one corner: VIEW_CORNER=slow|fast VIEW_SDC='A.sdc B.sdc' VIEWS=DIR openroad -exit -no_init THIS
# Each corner needs a session of its own, because with both loaded the fast timing model takes
# the slow corner's clock-to-output and would hide hold misses at the top level.

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/flow/final.odb"}]
set spef [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "build/flow/final.spef"}]
set sdc_files [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : ""}]
if {[llength $sdc_files] == 0} {
  puts "FAIL no SDC named in VIEW_SDC"
  exit 1
}
foreach file [list $database $spef {*}$sdc_files] {
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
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
read_spef $spef
set ::clock_tree_built 1
# The ECO revision's budgets come after the base SDC, in sign-off's order
foreach sdc $sdc_files {
  puts "Reading $sdc"
  read_sdc $sdc
}

# write_timing_model counts an input's driving cell into every arc, so the model is written
# with ideal drivers and the top level adds its own
set_drive 0 [all_inputs]

file mkdir $views
write_timing_model -library_name lodwar_mcs_$corner -cell_name lodwar_mcs $views/lodwar_mcs_$corner.lib
write_sdc -no_timestamp $views/lodwar_mcs_func_$corner.sdc
report_worst_slack -max
report_worst_slack -min

# Corner-free views, once
if {$corner ne "slow"} {
  puts "Views of corner $corner in $views"
  exit 0
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/lodwar_mcs.v

# Abstract LEF.
# The M7 blockages only keep the block's router off the top level's tracks. They are destroyed
# here, in a session that saves no database, so that the abstract does not close those tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set west [[$block getDieArea] xMin]
set openings {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend openings [list [expr {[$box xMin] - $west - [$m7 getSpacing]}] \
      [expr {[$box xMax] - $west + [$m7 getSpacing]}]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $openings] == 0} {
  puts "FAIL no M7 blockage over the reserved tracks in $database"
  exit 1
}
set openings [lsort -integer -index 0 $openings]
puts "M7: [llength $openings] reserved tracks left open in the abstract"

# The bloat closes every occupied layer with one obstruction, which on M7 would cover the
# reserved tracks too. That rectangle is cut into strips between them, each opening being a
# blockage's width plus the M7 spacing on either side.
set bloated $views/lodwar_mcs_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set in [open $bloated]
set lines [split [read -nonewline $in] "\n"]
close $in
file delete $bloated

set lef {}
set section ""
set layer ""
set m7_rects 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
    set layer ""
  } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
  } elseif {$section eq "OBS" && $layer eq "M7"} {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      puts "FAIL unexpected M7 obstruction in the bloated abstract: $line"
      exit 1
    }
    incr m7_rects
    set from [expr {round($x0 * $dbu)}]
    set to [expr {round($x1 * $dbu)}]
    foreach opening [concat $openings [list [list $to $to]]] {
      lassign $opening opening_from opening_to
      set strip_to [expr {min($opening_from, $to)}]
      if {$strip_to > $from} {
        lappend lef [format "%sRECT %s %s %s %s ;" $indent \
          [expr {double($from) / $dbu}] $y0 [expr {double($strip_to) / $dbu}] $y1]
      }
      set from [expr {max($from, $opening_to)}]
    }
    continue
  }
  lappend lef $line
}
if {$m7_rects != 1} {
  puts "FAIL $m7_rects M7 obstructions in the bloated abstract, not one"
  exit 1
}
set out [open $views/lodwar_mcs.lef w]
puts $out [join $lef "\n"]
close $out
puts "Views of corner $corner in $views"
