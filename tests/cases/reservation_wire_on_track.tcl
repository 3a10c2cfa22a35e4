foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# A signal net gets a 10 um M7 wire on the tenth reserved track.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$die xMin] + round((0.016 + 9 * 0.192) * $dbu)}]
set y [expr {[$die yMin] + ([$die dy] / 2)}]
set net [odb::dbNet_create $block reserved_track_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end
write_def $::env(BAD_DEF)
