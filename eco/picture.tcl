# Layout picture of the ECO's cells

# Run in the GUI session (openroad -gui), where selections can be highlighted
set eco_dir [file dirname [file normalize [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set picture_dir [file normalize $::env(PICTURE_DIR)]
file mkdir $picture_dir
read_db $build_dir/6_eco.odb

# Highlight the new cells, and hide the nets so that they stand out
set count [select -type Inst -name eco_cut_* -highlight 0]
puts "picture: $count cells of the ECO highlighted"
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  gui::set_display_controls $control visible false
}

# Draw the die, and the cells' neighbourhood at a finer scale
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
save_image -area [list 0 0 $width $height] -resolution 0.2 $picture_dir/eco_die.png
set x_min 1e9
set y_min 1e9
set x_max 0
set y_max 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco_cut_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin] / double($dbu))}]
  set y_min [expr {min($y_min, [$box yMin] / double($dbu))}]
  set x_max [expr {max($x_max, [$box xMax] / double($dbu))}]
  set y_max [expr {max($y_max, [$box yMax] / double($dbu))}]
}
save_image -area [list [expr {$x_min - 3}] [expr {$y_min - 3}] [expr {$x_max + 3}] [expr {$y_max + 3}]] \
  -resolution 0.025 $picture_dir/eco_cells.png
puts [format "picture: the cells lie within %.1f x %.1f um at %.1f %.1f" \
  [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] $x_min $y_min]
exit
