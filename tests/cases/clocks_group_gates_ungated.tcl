source [file join [file dirname [info script]] .. .. flow clock_figures.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Every register group gate below a regional gate is hung on the ungated
# branch instead, so its flops are behind a gate that is not regional.
set block [ord::get_db_block]
set ungated [$block findNet clk_core_ungated]
foreach net [$block getNets] {
  if {[string match clk_core_ungated* [$net getName]] && [llength [$net getITerms]] > 1} {
    set ungated $net
    break
  }
}
if {$ungated eq "NULL"} {
  error "no ungated branch net"
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [is_regional_gate $inst] || [string match *u_icg [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $ungated
  incr moved
}
if {$moved == 0} {
  error "no register group gates to move"
}
puts "$moved register group gates moved to [$ungated getName]"
write_def $::env(BAD_DEF)
