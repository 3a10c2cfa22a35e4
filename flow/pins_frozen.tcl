# FROZEN PINS
# A layout that must fit the cluster top in place of an earlier release
# takes every signal pin from that release's routed DEF, on the same layer
# and with the same shape, fixed, so that the pin placer leaves it. A pin
# that the DEF lacks, or a shape that comes out elsewhere, stops the flow.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set file [open $::env(FROZEN_PINS_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "no PINS section in $::env(FROZEN_PINS_DEF)"
}

set placed 0
foreach entry [split $pins ";"] {
  if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name] || [string match {*+ SPECIAL*} $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} \
        $entry -> layer x1 y1 x2 y2 status x y]} {
    error "pin $name in $::env(FROZEN_PINS_DEF) has no single shape placed north"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $::env(FROZEN_PINS_DEF) is not a port of this design"
  }
  # The shape is drawn as it stands, since place_pin would snap it to the
  # track grid and to the minimum width and move it.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM

  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] != $x + $x1 || [$box yMin] != $y + $y1 || [$box xMax] != $x + $x2 || [$box yMax] != $y + $y2} {
    error "pin $name came out at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not where $::env(FROZEN_PINS_DEF) has it"
  }
  incr placed
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  error "$placed pins placed from $::env(FROZEN_PINS_DEF), but the design has $signal_pins signal pins"
}
puts "Frozen pins: $placed signal pins placed as in [file tail $::env(FROZEN_PINS_DEF)]"
