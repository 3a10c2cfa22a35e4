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
# One corner a session. With the slow and fast libraries loaded together,
# the fast corner's clock arrivals came out 3 to 10 ps early.
set corner $::env(CORNER)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $corner $lib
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
# Every verdict and table row of the session is kept in figures under its
# corner and saved to FIGURES. The corner-free items are checked in the
# slow session only.
set failures 0
set figures($corner,gates) {}
set figures($corner,enables) {}
set figures($corner,problems) {}
proc check {name passed detail} {
  global failures figures corner
  set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  set figures($corner,$name) $line
  puts $line
  if {!$passed} {
    incr failures
  }
  return $line
}
set corner_free [expr {$corner eq "slow"}]
set grade [dict get {slow SS fast FF} $corner]

# Arrivals follow the flow's convention: late at the slow corner, early at the fast one.
proc corner_arrival {pin corner} {
  lassign [clock_arrival $pin $corner] early late
  return [expr {$corner eq "slow" ? $late : $early}]
}

set block [ord::get_db_block]
puts "Timing read at [clock format [clock seconds] -format %T]"
puts "Clock check of [file tail $::env(ROUTED_DEF)] at the $corner corner"
puts "Parasitics: [file tail $::env(ROUTED_SPEF)]"
puts ""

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
  if {[catch {clock_arrival [$inst getName]/GCLK $corner}]} {
    continue
  }
  lappend gates $inst
}
if {$corner_free} {
  check gate_count [expr {[llength $gates] == $regional_gates}] \
    "[llength $gates] regional clk_core clock gates found, [llength $other_gates] other clock gates below or beside them"
}

puts ""
puts [format "%-36s %-24s %10s" Gate Cell [dict get {slow "SS late" fast "FF early"} $corner]]
set gate_arrival {}
foreach gate $gates {
  set name [string map {\\ {}} [$gate getName]]
  set value [corner_arrival $name/GCLK $corner]
  lappend gate_arrival $value
  lappend figures($corner,gates) [list $name [[$gate getMaster] getName] $value]
  puts [format "%-36s %-24s %7.1f ps" $name [[$gate getMaster] getName] $value]
}
puts ""
if {[llength $gate_arrival] == 0} {
  check gate_spread_$corner 0 "no gate output arrivals"
} else {
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrival] - [tcl::mathfunc::min {*}$gate_arrival]}]
  check gate_spread_$corner [expr {$spread <= $gate_spread_limit}] \
    [format "gate output arrivals %.1f to %.1f ps, spread %.1f ps (limit %.0f)" \
      [tcl::mathfunc::min {*}$gate_arrival] [tcl::mathfunc::max {*}$gate_arrival] $spread $gate_spread_limit]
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
puts ""
set arrivals {}
foreach pin $sinks {
  lappend arrivals [list [corner_arrival $pin $corner] $pin]
}
set arrivals [lsort -real -index 0 $arrivals]
if {[llength $arrivals] == 0} {
  check insertion_$corner 0 "no clk_core sinks"
  check skew_$corner 0 "no clk_core sinks"
} else {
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
if {$corner_free} {
  set gated 0
  foreach flop $flops {
    incr gated [behind_gate [[$flop findITerm CLK] getNet]]
  }
  set share [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}]
  puts ""
  check gated_share [expr {$share >= $gated_share_limit}] \
    [format "%d of %d clk_core flops behind a regional gate, %.1f%% (limit %.0f%%)" \
      $gated [llength $flops] $share $gated_share_limit]
}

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

puts ""
puts [format "%-36s %12s %12s" "Gate enable" "setup $grade" "hold $grade"]
set worst(max) ""
set worst(min) ""
set periods [dict create clk_core $core_period clk_noc $noc_period]
if {[llength $gates] == 0} {
  lappend figures($corner,problems) "no regional gate at $corner"
}
foreach gate [concat $gates $other_gates] {
  set pin [string map {\\ {}} [$gate getName]]/ENA
  set row {}
  foreach delay {max min} {
    lassign [enable_check $pin $corner $delay] slack capture
    set expected [expr {$delay eq "max" ? 1.0 : 0.0}]
    if {$slack eq ""} {
      lappend figures($corner,problems) "$pin has no $delay path at $corner"
      lappend row "none"
      continue
    }
    if {$capture eq "" || abs($capture - $expected) > 0.001} {
      lappend figures($corner,problems) "$pin $delay path at $corner is captured at edge $capture of its clock"
    }
    if {$slack < 0} {
      lappend figures($corner,problems) "$pin $delay slack at $corner is $slack ps"
    }
    if {$worst($delay) eq "" || $slack < $worst($delay)} {
      set worst($delay) $slack
    }
    lappend row [format "%.1f ps" $slack]
  }
  if {$gate in $gates} {
    lappend figures($corner,enables) [list $pin {*}$row]
    puts [format "%-36s %12s %12s" $pin {*}$row]
  }
}
set figures($corner,worst_setup) $worst(max)
set figures($corner,worst_hold) $worst(min)
puts ""
puts "Gate enable problems at $corner: [llength $figures($corner,problems)]"
foreach problem [lrange $figures($corner,problems) 0 9] {
  puts "  $problem"
}

set file [open $::env(FIGURES) w]
puts $file [array get figures]
close $file

# BOTH CORNERS
# The session given JOIN_FIGURES reads what the other corner's session
# saved, gives the verdict on the gate enables, with setup at the slow
# corner and hold at the fast one, and writes the trunk report with both
# corners' columns. A figure that is missing or does not match fails.
set gaps {}
proc figure {corner key} {
  global figures gaps
  if {![info exists figures($corner,$key)]} {
    lappend gaps "$key at $corner"
    return ""
  }
  return $figures($corner,$key)
}

if {[info exists ::env(JOIN_FIGURES)]} {
  foreach path $::env(JOIN_FIGURES) {
    if {[catch {open $path} file]} {
      lappend gaps "no figures in $path"
      continue
    }
    array set figures [read $file]
    close $file
  }

  puts ""
  set problems [concat [figure slow problems] [figure fast problems]]
  set setup [figure slow worst_setup]
  set hold [figure fast worst_hold]
  if {$setup eq "" || $hold eq ""} {
    lappend problems "no enable slack for setup at slow or hold at fast"
  }
  check enable_timing [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first [lindex $problems 0]" :
      [format "worst setup %.1f ps (slow), worst hold %.1f ps (fast), single cycle" $setup $hold]}]

  set report [open $::env(TRUNK_REPORT) w]
  puts $report "Trunk report of [file tail $::env(ROUTED_DEF)]"
  puts $report "Parasitics: [file tail $::env(ROUTED_SPEF)] at both corners, each corner timed in a session of its own"
  puts $report ""
  puts $report [figure slow gate_count]
  puts $report ""
  puts $report [format "%-36s %-24s %10s %10s" Gate Cell "SS late" "FF early"]
  foreach slow_row [figure slow gates] fast_row [figure fast gates] {
    if {[lindex $slow_row 0] ne [lindex $fast_row 0]} {
      lappend gaps "gate [lindex $slow_row 0] at slow against [lindex $fast_row 0] at fast"
      continue
    }
    puts $report [format "%-36s %-24s %7.1f ps %7.1f ps" {*}$slow_row [lindex $fast_row 2]]
  }
  puts $report ""
  puts $report [figure slow gate_spread_slow]
  puts $report [figure fast gate_spread_fast]
  puts $report ""
  foreach line [list [figure slow insertion_slow] [figure slow skew_slow] [figure fast insertion_fast] [figure fast skew_fast]] {
    puts $report $line
  }
  puts $report ""
  puts $report [figure slow gated_share]
  puts $report ""
  puts $report [format "%-36s %12s %12s %12s %12s" "Gate enable" "setup SS" "setup FF" "hold SS" "hold FF"]
  foreach slow_row [figure slow enables] fast_row [figure fast enables] {
    lassign $slow_row pin setup_slow hold_slow
    lassign $fast_row fast_pin setup_fast hold_fast
    if {$pin ne $fast_pin} {
      lappend gaps "enable $pin at slow against $fast_pin at fast"
      continue
    }
    puts $report [format "%-36s %12s %12s %12s %12s" $pin $setup_slow $setup_fast $hold_slow $hold_fast]
  }
  puts $report ""
  puts $report $figures($corner,enable_timing)
  if {[llength $gaps] > 0} {
    puts $report [check trunk_report 0 "[llength $gaps] figures missing or unmatched, first [lindex $gaps 0]"]
  }
  close $report
}

if {$failures > 0} {
  puts "Clock check: $failures failed"
  exit 1
}
puts "Clock check: all passed"
