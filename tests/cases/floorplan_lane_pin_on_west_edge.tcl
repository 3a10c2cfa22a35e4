foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# One bit of lane 0's restore data moves to the middle of the west edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
set bpin [lindex [[$block findBTerm {lane_restore_data[5]}] getBPins] 0]
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
set y [expr {([$die yMin] + [$die yMax]) / 2 / 48 * 48 + 12}]
odb::dbBox_create $bpin $layer [$die xMin] [expr {$y - 12}] [expr {[$die xMin] + 84}] [expr {$y + 12}]
write_def $::env(BAD_DEF)
