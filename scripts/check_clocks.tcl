set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow clock_figures.tcl]

# TARGETS
set insertion_limit 350.0
set skew_limit 80.0
set gate_spread_limit 30.0
set gated_share_limit 85.0
set regional_gates 5
set core_period 1000.0
set noc_period 1250.0

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(ROUTED_DEF)
read_sdc [file join $root constraints laxfield_ctx_func.sdc]
# Bad-input cases add constraints of their own.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# One extraction serves both corners, as in the flow's final stage.
read_spef $::env(ROUTED_SPEF)

# REPORTING
set report [open $::env(TRUNK_REPORT) w]
set failures 0
proc say {line} {
  global report
  puts $line
  puts $report $line
}
proc check {name passed detail} {
  global failures
  say "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

# Arrivals follow the flow's convention: late at the slow corner, early at the fast one.
proc corner_arrival {pin corner} {
  lassign [clock_arrival $pin $corner] early late
  return [expr {$corner eq "slow" ? $late : $early}]
}

set block [ord::get_db_block]
puts "Timing read at [clock format [clock seconds] -format %T]"
say "Trunk report of [file tail $::env(ROUTED_DEF)]"
say "Parasitics: [file tail $::env(ROUTED_SPEF)] at both corners"
say ""

# CLOCK GATES
# A regional gate is a cell of the clock gate wrapper with no gate above
# it, whose output carries clk_core. The SRAM gates and the gates that
# synthesis inferred are counted apart.
set gates {}
set other_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  if {![is_regional_gate $inst]} {
    lappend other_gates $inst
    continue
  }
  if {[catch {clock_arrival [$inst getName]/GCLK slow}]} {
    continue
  }
  lappend gates $inst
}
check gate_count [expr {[llength $gates] == $regional_gates}] \
  "[llength $gates] regional clk_core clock gates found, [llength $other_gates] other clock gates below or beside them"

say ""
say [format "%-36s %-24s %10s %10s" Gate Cell "SS late" "FF early"]
set spread_ok 1
foreach corner {slow fast} {
  set gate_arrival($corner) {}
}
foreach gate $gates {
  set name [string map {\\ {}} [$gate getName]]
  foreach corner {slow fast} {
    set value($corner) [corner_arrival $name/GCLK $corner]
    lappend gate_arrival($corner) $value($corner)
  }
  say [format "%-36s %-24s %7.1f ps %7.1f ps" $name [[$gate getMaster] getName] $value(slow) $value(fast)]
}
say ""
foreach corner {slow fast} {
  if {[llength $gate_arrival($corner)] == 0} {
    check gate_spread_$corner 0 "no gate output arrivals"
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrival($corner)] - [tcl::mathfunc::min {*}$gate_arrival($corner)]}]
  check gate_spread_$corner [expr {$spread <= $gate_spread_limit}] \
    [format "gate output arrivals %.1f to %.1f ps, spread %.1f ps (limit %.0f)" \
      [tcl::mathfunc::min {*}$gate_arrival($corner)] [tcl::mathfunc::max {*}$gate_arrival($corner)] \
      $spread $gate_spread_limit]
}

# SINKS
# Every register and macro clock pin of clk_core, the clock gates aside.
set sinks {}
set flops {}
set macro_pins 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  lappend sinks [get_full_name $pin]
  if {[$master isBlock]} {
    incr macro_pins
  } else {
    lappend flops $inst
  }
}

# INSERTION DELAY AND SKEW
say ""
foreach corner {slow fast} {
  set arrivals {}
  foreach pin $sinks {
    lappend arrivals [list [corner_arrival $pin $corner] $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  if {[llength $arrivals] == 0} {
    check insertion_$corner 0 "no clk_core sinks"
    continue
  }
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  check insertion_$corner [expr {[lindex $latest 0] <= $insertion_limit}] \
    [format "latest of %d sinks (%d flops, %d macro pins) %.1f ps at %s (limit %.0f)" \
      [llength $arrivals] [llength $flops] $macro_pins [lindex $latest 0] [lindex $latest 1] $insertion_limit]
  check skew_$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f to %.1f ps, skew %.1f ps, earliest at %s (limit %.0f)" \
      [lindex $earliest 0] [lindex $latest 0] $skew [lindex $earliest 1] $skew_limit]
}

puts "Sinks timed at [clock format [clock seconds] -format %T]"

# GATED SHARE
# A flop is behind a regional gate when the walk up its clock net, through
# buffers, inverters and the gates of register groups, reaches a regional
# gate output before anything else.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[is_regional_gate $driver]} {
      return 1
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set gated 0
foreach flop $flops {
  incr gated [behind_gate [[$flop findITerm CLK] getNet]]
}
set share [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}]
say ""
check gated_share [expr {$share >= $gated_share_limit}] \
  [format "%d of %d clk_core flops behind a regional gate, %.1f%% (limit %.0f%%)" \
    $gated [llength $flops] $share $gated_share_limit]

# GATE ENABLES
# Each enable, of the regional gates and of every other gate, is timed as an
# ordinary single-cycle path. A missing path, or a capture edge other than
# the next one for setup and the same one for hold, shows an exception. The
# table lists the regional gates; the others count in the verdict.
proc enable_check {pin corner delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -to [get_pins $pin] \
    -format full_clock]
  set slack ""
  set capture ""
  set in_capture 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set in_capture 1
    }
    if {$in_capture && $capture eq "" && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock (clk_core|clk_noc) \(rise edge\)} $line -> edge clock]} {
      set capture [expr {$edge / [dict get $::periods $clock]}]
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $line -> value]} {
      set slack $value
    }
  }
  return [list $slack $capture]
}

say ""
say [format "%-36s %12s %12s %12s %12s" "Gate enable" "setup SS" "setup FF" "hold SS" "hold FF"]
set enable_problems {}
set worst(max) ""
set worst(min) ""
set periods [dict create clk_core $core_period clk_noc $noc_period]
foreach gate [concat $gates $other_gates] {
  set pin [string map {\\ {}} [$gate getName]]/ENA
  set row {}
  foreach delay {max max min min} corner {slow fast slow fast} {
    lassign [enable_check $pin $corner $delay] slack capture
    set expected [expr {$delay eq "max" ? 1.0 : 0.0}]
    if {$slack eq ""} {
      lappend enable_problems "$pin has no $delay path at $corner"
      lappend row "none"
      continue
    }
    if {$capture eq "" || abs($capture - $expected) > 0.001} {
      lappend enable_problems "$pin $delay path at $corner is captured at edge $capture of its clock"
    }
    if {$slack < 0} {
      lappend enable_problems "$pin $delay slack at $corner is $slack ps"
    }
    if {$worst($delay) eq "" || $slack < [lindex $worst($delay) 0]} {
      set worst($delay) [list $slack $pin $corner]
    }
    lappend row [format "%.1f ps" $slack]
  }
  if {$gate in $gates} {
    say [format "%-36s %12s %12s %12s %12s" $pin {*}$row]
  }
}
say ""
check enable_timing [expr {[llength $gates] > 0 && [llength $enable_problems] == 0}] \
  [expr {[llength $enable_problems] ? "[llength $enable_problems] problems, first [lindex $enable_problems 0]" :
    [format "worst setup %.1f ps (%s), worst hold %.1f ps (%s), single cycle" \
      [lindex $worst(max) 0] [lindex $worst(max) 2] [lindex $worst(min) 0] [lindex $worst(min) 2]]}]

close $report
if {$failures > 0} {
  puts "Clock check: $failures failed"
  exit 1
}
puts "Clock check: all passed"
