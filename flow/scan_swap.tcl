# SCAN FLOP SWAP
# The scan twins have extra pins, so each flop is rebuilt under its own name
# rather than swapped in place. SI stays open until the chains are stitched
# after the first global placement. Synchronizer stages keep their plain flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin_name]} {
    continue
  }
  if {[string match $::env(SCAN_SKIP_REGISTERS) $name]} {
    incr skipped
    continue
  }
  set twin [$db findMaster $twin_name]

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced, $skipped synchronizer flops kept"
