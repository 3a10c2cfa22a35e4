foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ECO OBJECTS
# The added cells and the new and rerouted nets, as the ECO report lists them.
set cells {}
set nets {}
set section ""
set file [open $::env(PICTURE_REPORT)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+) \d+$} $line -> heading]} {
    set section $heading
  } elseif {[regexp {^  (\S+)} $line -> name]} {
    switch $section {
      cells_added {lappend cells $name}
      nets_added - nets_rerouted {lappend nets $name}
    }
  }
}
close $file

# The window is drawn only once it has been shown, even offscreen.
gui::show
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Other wiring is hidden. New cells are drawn in one colour, new and
# rerouted nets in another.
set block [ord::get_db_block]
set frame ""
foreach name $cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  select -type Inst -name [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name] -highlight 0
  set box [$inst getBBox]
  if {$frame eq ""} {
    set frame [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $frame x_min y_min x_max y_max
    set frame [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  }
}
foreach name $nets {
  select -type Net -name [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name] -highlight 1
}

# FRAME
# The new cells with 3 um around them.
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
lassign $frame x_min y_min x_max y_max
set area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
  [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
save_image -width 1600 -area $area $::env(PICTURE)
