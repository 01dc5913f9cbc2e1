# Cell and macro views of one process corner for the project's own reports. The sourcing
# script sets library_process to SS, FF or TT. The macros have a typical view only.
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${library_process}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
