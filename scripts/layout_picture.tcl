# Layout picture of a flow database: PICTURE_DB=X.odb PICTURE_PNG=Y.png openroad -exit -no_init THIS,
# or sourced with PICTURE_DB=current in a session that holds the database

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "build/flow/placed.odb"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/placed.png"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
# Heat map over the layout: placement density, or the global router's congestion (Routing)
set heatmap [expr {[info exists ::env(PICTURE_HEATMAP)] ? $::env(PICTURE_HEATMAP) : "Placement"}]
switch $heatmap {
  Placement { set heatmap_control "Heat Maps/Placement Density" }
  Routing { set heatmap_control "Heat Maps/Routing Congestion" }
  default {
    puts "FAIL unknown heat map $heatmap"
    exit 1
  }
}

# PICTURE_DB=current draws the database already loaded, as a flow hook does
if {$database ne "current"} {
  if {![file exists $database]} {
    puts "FAIL missing database $database"
    exit 1
  }
  read_db $database
}
file delete -force $picture

# save_image draws only from inside the GUI's own event loop, which runs offscreen without a display
if {![info exists ::env(DISPLAY)] || $::env(DISPLAY) eq ""} {
  set ::env(QT_QPA_PLATFORM) offscreen
}
set ::picture_file $picture
set ::picture_width $width
set ::picture_heatmap $heatmap
set ::picture_heatmap_control $heatmap_control
gui::show {
  gui::fit

  # Macros, cells and signal pins over the cell density, without wires or the power grid.
  # M7 holds only the supply pins, whose names would run across the middle of the die.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls $::picture_heatmap_control visible true
  if {$::picture_heatmap eq "Placement"} {
    gui::set_heatmap Placement GridX 6
    gui::set_heatmap Placement GridY 6
  }
  gui::set_heatmap $::picture_heatmap Alpha 140
  gui::set_heatmap $::picture_heatmap ShowLegend 1
  gui::set_heatmap $::picture_heatmap rebuild
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 1
    }
  }

  # A margin for the pin names, and room east of the die for the density legend
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {0.04 * [$die dy]}]
  set area [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
    [expr {[$die xMax] + 0.2 * [$die dx]}] [expr {[$die yMax] + $margin}]]
  set area [lmap value $area {expr {$value / double($dbu)}}]
  save_image -area $area -width $::picture_width $::picture_file
} false

if {![file exists $picture] || [file size $picture] == 0} {
  puts "FAIL no picture written to $picture"
  exit 1
}
puts "Picture: $picture from $database"
