# M7 RESERVATION
# Every third M7 track belongs to the cluster top's lane buses. Each one is
# blocked over the whole die at wire width, which leaves the two block
# tracks between them at legal spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set pitch [expr {round($::env(M7_RESERVED_PITCH) * $dbu)}]
set reserved 0
for {set x [expr {[$die xMin] + round($::env(M7_RESERVED_OFFSET) * $dbu)}]} {$x < [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $layer [expr {max($x - $half_width, [$die xMin])}] [$die yMin] \
    [expr {min($x + $half_width, [$die xMax])}] [$die yMax]
  incr reserved
}
puts "M7 reservation: $reserved tracks blocked"
