# PIN GROUPS
# Lane i takes the i-th eighth of the north edge, lane 0 at the west. A
# port's lane is its bit index over the bits per lane of its bus.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(lane_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
set lanes [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(lane_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend lanes [expr {$bit / ([dict get $bus_width $bus] / 8)}] [$bterm getName]
  }
}

# LANE PORTS
set die_left [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
for {set lane 0} {$lane < 8} {incr lane} {
  set start [expr {$die_left + $die_width * $lane / 8}]
  set end [expr {$die_left + $die_width * ($lane + 1) / 8}]
  set_io_pin_constraint -pin_names [dict get $lanes $lane] -region [format "top:%.3f-%.3f" $start $end]
}

# NOC, SCAN, CLOCKS AND RESETS
set_io_pin_constraint -pin_names [get_ports noc_*] \
  -region [format "left:%.3f-%.3f" [expr {$die_height / 2}] $die_height]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region [format "left:0-%.3f" [expr {$die_height / 2}]]
set centre [expr {$die_left + $die_width / 2}]

# CLOCK AND RESET PINS
# Placed by hand on M5 tracks at the south centre, clk_core in the middle.
# Left to the pin placer, a clock pin can land on M7, and no clock wire may
# use M7.
set pin_pitch [expr {20 * 0.048}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set x [expr {$centre - 2 * $pin_pitch}]
foreach name {rst_noc_n clk_noc clk_core clk_scan rst_core_n} {
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] \
    -pin_size {0.024 0.384} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
