foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Bank 2's first macro turns back to R0, so that its pins face bank 1.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp -all -inline {\d+} $name] eq {2 0}} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_def $::env(BAD_DEF)
