# Global-route usage map from the route guides of a database: DB=X.odb openroad -exit -no_init THIS
# As in the global router, a guide uses one track on each gcell edge that it crosses along its
# layer's direction, and a guide of one gcell (a via or a pin) uses none. A tile's figure is the
# highest usage of its layers, against the tracks of the tile less the global 0.25 adjustment.
# Blockages (macro obstructions, the reserved M7 tracks) are not taken off the tracks.

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/grouted.odb"}]
set tile_um [expr {[info exists ::env(TILE_UM)] ? $::env(TILE_UM) : 10.0}]
if {![file exists $database]} {
  puts "FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set tile [expr {round($tile_um * $dbu)}]
set columns [expr {int(ceil(double([$die dx]) / $tile))}]
set rows [expr {int(ceil(double([$die dy]) / $tile))}]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL no gcell grid in $database"
  exit 1
}
set grid_x [$grid getGridX]
if {[llength $grid_x] < 2} {
  puts "FAIL no gcell grid in $database"
  exit 1
}
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

# Tracks of one gcell edge on each routing layer, and its direction
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
  set layer [$tech findLayer $name]
  dict set tracks $name [expr {0.75 * $gcell / double([$layer getPitch])}]
  dict set horizontal $name [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

# Demand in tracks per tile and layer, one for each gcell edge crossed
set demand {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    set box [$guide getBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict get $horizontal $name]} {
      for {set x [$box xMin]} {$x + $gcell < [$box xMax]} {incr x $gcell} {
        dict incr demand "[expr {$x / $tile}],[expr {$y / $tile}],$name"
      }
    } else {
      for {set y [$box yMin]} {$y + $gcell < [$box yMax]} {incr y $gcell} {
        dict incr demand "[expr {$x / $tile}],[expr {$y / $tile}],$name"
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  puts "FAIL no route guides in $database"
  exit 1
}

# Capacity of a full tile on each layer
set gcells_per_tile [expr {($tile / double($gcell)) ** 2}]
set macro_x [expr {[$die xMax] - round([expr {[info exists ::env(LODWAR_MACRO_REGION)] ? $::env(LODWAR_MACRO_REGION) : 75.0}] * $dbu)}]

puts "Global-route usage of $database, tiles of $tile_um um, highest layer in percent"
puts "(north at the top; | marks the west edge of the macro region)"
set worst 0.0
set worst_macro 0.0
set peak_layers {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    if {$column * $tile >= $macro_x && ($column - 1) * $tile < $macro_x} {
      append line "|"
    }
    set high 0.0
    set high_layer ""
    foreach name $layers {
      set key "$column,$row,$name"
      if {![dict exists $demand $key]} continue
      set usage [expr {100.0 * [dict get $demand $key] / ([dict get $tracks $name] * $gcells_per_tile)}]
      if {$usage > $high} {
        set high $usage
        set high_layer $name
      }
    }
    append line [format "%4.0f" $high]
    if {$high > $worst} { set worst $high }
    if {$column * $tile >= $macro_x && $high > $worst_macro} { set worst_macro $high }
    if {$high_layer ne ""} { dict incr peak_layers $high_layer }
  }
  puts $line
}
puts [format "highest tile %.0f%%, highest in the macro region %.0f%%; %d guides" $worst $worst_macro $guides]
puts "layer that peaks in each tile: $peak_layers"
