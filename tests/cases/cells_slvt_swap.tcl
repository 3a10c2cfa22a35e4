foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Two cells in five become SLVT, above the 35% limit.
set block [ord::get_db_block]
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  if {[incr index] % 5 < 2} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
write_def $::env(BAD_DEF)
