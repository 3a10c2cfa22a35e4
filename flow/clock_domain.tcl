# CLOCK ROOTS
# Ports that reach a clock pin, traced back through buffers, selects and the
# clock input of clock gates, and stopped at any other register.
proc clock_roots {net} {
  global clock_root_cache
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getId]
  if {[info exists clock_root_cache($key)]} {
    return $clock_root_cache($key)
  }
  set clock_root_cache($key) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set roots [concat $roots [clock_roots [[$inst findITerm CLK] getNet]]]
    } elseif {[$master findMTerm CLK] eq "NULL"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set roots [concat $roots [clock_roots [$input getNet]]]
        }
      }
    }
  }
  set clock_root_cache($key) [lsort -unique $roots]
  return $clock_root_cache($key)
}
