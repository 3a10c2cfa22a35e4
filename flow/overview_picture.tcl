foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The window is drawn only once it has been shown, even offscreen.
gui::show

# CELLS AND MACROS
# Fill and tap cells are hidden, so that the placed logic, the channels and
# the lane band stand out against the empty rows.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# CLOCK TRUNK
# No wiring is drawn but the trunk from the clock pins to the tap, and the
# outputs of the regional gates, which are highlighted.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match $::env(PICTURE_HIGHLIGHT) [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
source [file join [file dirname [info script]] clock_figures.tcl]
foreach inst [$block getInsts] {
  if {[is_regional_gate $inst]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend trunk_nets [$gated getName]
    }
  }
}
if {![llength $trunk_nets]} {
  error "no net matches $::env(PICTURE_HIGHLIGHT)"
}
foreach name $trunk_nets {
  select -type Net -name $name -highlight 0
}

set die [[ord::get_db_block] getDieArea]
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PICTURE)
