foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# The first lane pin on M7 moves sideways onto the nearest reserved track.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {![string match lane_* [$bterm getName]] || [$box getTechLayer] ne $m7} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set track [expr {16 + ($x - 16) / 192 * 192}]
  set shift [expr {$track - $x}]
  set rect [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $m7 {*}$rect
  break
}
write_def $::env(BAD_DEF)
