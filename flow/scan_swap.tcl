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

# GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers. Each is joined
# to scan_en like those of the regional gates, so that every gate is open in
# shift. A tie cell left without loads goes.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [$test_enable getNet] eq $scan_enable} {
    continue
  }
  set tie_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$tie_net ne "NULL" && $tie_net ni $ties} {
    lappend ties $tie_net
  }
}
foreach net $ties {
  if {[llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $joined clock gate test enables joined to $::env(SCAN_ENABLE)"
