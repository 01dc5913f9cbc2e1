# Hand-off views of one corner: VIEW_CORNER=slow|fast VIEWS=DIR openroad -exit -no_init THIS
# Each corner needs a session of its own, because with both loaded the fast timing model takes
# the slow corner's clock-to-output and would hide hold misses at the top level.

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/flow/final.odb"}]
set spef [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "build/flow/final.spef"}]
foreach file [list $database $spef] {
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
read_sdc constraints/lodwar_mcs_func.sdc

# write_timing_model counts an input's driving cell into every arc, so the model is written
# with ideal drivers and the top level adds its own
set_drive 0 [all_inputs]

file mkdir $views
write_timing_model -library_name lodwar_mcs_$corner -cell_name lodwar_mcs $views/lodwar_mcs_$corner.lib
write_sdc -no_timestamp $views/lodwar_mcs_func_$corner.sdc
report_worst_slack -max
report_worst_slack -min

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lodwar_mcs.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/lodwar_mcs.v
}
puts "Views of corner $corner in $views"
