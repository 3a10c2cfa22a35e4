foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# One flop of the crossbar region is clocked straight from the clk_core pin,
# about a whole tree ahead of every other sink.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_core.* [$inst getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $port_net
    puts "[$inst getName] now clocked from clk_core"
    break
  }
}
write_def $::env(BAD_DEF)
