foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# The crossbar region's tree is taken off its gate and hung on the gate's
# clock input, so its flops are no longer behind a regional gate.
set block [ord::get_db_block]
set gate [$block findInst u_xbar_gate.u_icg]
set gated_net [[$gate findITerm GCLK] getNet]
set clock_net [[$gate findITerm CLK] getNet]
set moved 0
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $clock_net
    incr moved
  }
}
puts "$moved loads moved from [$gated_net getName] to [$clock_net getName]"
write_def $::env(BAD_DEF)
