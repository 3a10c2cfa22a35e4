# M6 TO M8 LANDINGS
# The grid has no M7 straps. Each M8 strap lies over an M6 strap of its
# net, and the two are joined by short M7 landings of three cuts, each on the
# first block track after a reserved one, at every LANDING_STEP-th reserved
# track. pdngen would draw one M7 shape across the whole overlap instead.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set lower_via [$tech findVia VIA67]
set upper_via [$tech findVia VIA78]
set track_pitch [$m7 getPitch]
set half_width [expr {[$m7 getWidth] / 2}]
set cut_pitch [expr {round(0.08 * $dbu)}]
set landing_half_length [expr {$cut_pitch + round(0.027 * $dbu)}]
set step [expr {round($::env(M7_RESERVED_PITCH) * $dbu) * $::env(LANDING_STEP)}]
set first [expr {[$die xMin] + round($::env(M7_RESERVED_OFFSET) * $dbu) + $track_pitch}]

set landings 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [dict create $m6 {} $m8 {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [dict exists $straps [$box getTechLayer]]} {
        dict lappend straps [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [dict get $straps $m8] {
    lassign $upper ux1 uy1 ux2 uy2
    foreach lower [dict get $straps $m6] {
      lassign $lower lx1 ly1 lx2 ly2
      if {$ly1 < $uy1 || $ly2 > $uy2} {
        continue
      }
      set y [expr {($ly1 + $ly2) / 2}]
      set x1 [expr {max($ux1, $lx1) + $track_pitch}]
      set x2 [expr {min($ux2, $lx2) - $track_pitch}]
      for {set x [expr {$first + (($x1 - $first + $step - 1) / $step) * $step}]} {$x <= $x2} {incr x $step} {
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y - $landing_half_length}] \
          [expr {$x + $half_width}] [expr {$y + $landing_half_length}] STRIPE
        foreach cut_y [list [expr {$y - $cut_pitch}] $y [expr {$y + $cut_pitch}]] {
          odb::dbSBox_create $swire $lower_via $x $cut_y STRIPE
          odb::dbSBox_create $swire $upper_via $x $cut_y STRIPE
        }
        incr landings
      }
    }
  }
}
puts "M7 landings: $landings"

# SUPPLY CHECK
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
