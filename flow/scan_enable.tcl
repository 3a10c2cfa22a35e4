# SCAN ENABLE TREE
# The SE pins of the scan flops and clock gates are walked as for the chains
# and taken in groups of SCAN_ENABLE_FANOUT, each behind a leaf buffer.
# Buffers are grouped the same way, level by level, until one buffer is left
# for the scan_en port to drive. The tree is kept from the buffer removal
# and rebuffering of the next global placement, and released after it.
proc place_in_group {inst pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set best ""
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location [list $pin_x $pin_y]
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set column_width [expr {round(5.4 * $dbu)}]
set keyed {}
foreach pin [$root getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  lassign [[$pin getInst] getLocation] x y
  set column [expr {$x / $column_width}]
  lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $pin]
}
set pins {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend pins [lindex $entry 2]
}

# A buffer goes to the member of its group nearest the group's centre, a
# place that the placer has already found free.
set level 0
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
while {[llength $pins] > 1} {
  set inputs {}
  for {set first 0} {$first < [llength $pins]} {incr first $::env(SCAN_ENABLE_FANOUT)} {
    set group [lrange $pins $first [expr {$first + $::env(SCAN_ENABLE_FANOUT) - 1}]]
    set index "${level}_[llength $inputs]"
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$index"]
    set net [odb::dbNet_create $block "scan_enable_$index"]
    foreach pin $group {
      $pin connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    place_in_group $buffer $group
    lappend inputs [$buffer findITerm A]
  }
  puts "Scan enable tree: [llength $inputs] buffers at level $level"
  set pins $inputs
  set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_DRIVER)]
  incr level
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
global_connect
