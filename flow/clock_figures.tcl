# The regional gates are the cells of the clock gate wrapper with no gate
# above them. The wrapper's gates at the SRAM clocks sit below a regional
# gate, and the gates that synthesis infers clock single register groups.
proc is_regional_gate {inst} {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || ![string match *u_icg [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      return 0
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Early and late arrival of a rising clock edge at a pin.
proc clock_arrival {pin corner {clock clk_core}} {
  with_output_to_variable text [list report_arrival -scene $corner [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at $pin"
  }
  return [list $early $late]
}

# Worst slack, total negative slack and failing endpoints of one clock.
proc clock_slack {clock corner delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scene $corner -path_group $clock \
    -group_path_count 1000000 -endpoint_path_count 1 -format end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list $worst $total $failing]
}

# Without a built tree only the slack and the cells are written.
proc write_clock_figures {path {tree_built 1}} {
  set block [ord::get_db_block]
  set report [open $path w]

  # SLACK
  foreach corner {slow fast} delay {max min} check {setup hold} {
    foreach clock {clk_core clk_noc} {
      lassign [clock_slack $clock $corner $delay] worst total failing
      puts $report [format "%-5s %-4s %-8s worst %9s ps  total %10.1f ps  failing %d" \
        $check $corner $clock $worst $total $failing]
    }
  }

  # GATE OUTPUTS
  foreach corner [expr {$tree_built ? {slow fast} : {}}] {
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[is_regional_gate $inst]} {
        lassign [clock_arrival [$inst getName]/GCLK $corner] early late
        lappend arrivals [expr {$corner eq "slow" ? $late : $early}]
        puts $report [format "gate  %-4s %-32s %7.1f ps" $corner [$inst getName] [lindex $arrivals end]]
      }
    }
    puts $report [format "gate  %-4s spread %.1f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }

  # LATENCY AND SKEW
  # Every register and macro clock pin of each clock, the clock gates
  # aside. Skew is the spread of the late arrivals at the slow corner and
  # of the early ones at the fast corner.
  foreach clock [expr {$tree_built ? {clk_core clk_noc} : {}}] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        lappend pins [get_full_name $pin]
      }
    }
    foreach corner {slow fast} {
      set arrivals {}
      foreach pin $pins {
        lassign [clock_arrival $pin $corner $clock] early late
        lappend arrivals [list [expr {$corner eq "slow" ? $late : $early}] $pin]
      }
      set arrivals [lsort -real -index 0 $arrivals]
      set sum 0.0
      foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
      puts $report [format "latency %-8s %-4s %d pins  min %.1f  mean %.1f  max %.1f  skew %.1f ps  (first %s, last %s)" \
        $clock $corner [llength $arrivals] [lindex $arrivals 0 0] [expr {$sum / [llength $arrivals]}] \
        [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] \
        [lindex $arrivals 0 1] [lindex $arrivals end 1]]
    }
  }
  foreach corner [expr {$tree_built ? {slow fast} : {}}] {
    with_output_to_variable text [list report_clock_latency -clock clk_core -corner $corner]
    puts $report $text
    with_output_to_variable text [list report_clock_skew -clock clk_core -corner $corner]
    puts $report $text
    with_output_to_variable text [list report_clock_skew -hold -clock clk_core -corner $corner]
    puts $report $text
  }

  # CELLS
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]]
        || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts $report [format "cells %d (fill, tap and decap aside), %.1f um2" $cells $area]
  with_output_to_variable text [list report_design_area]
  puts $report $text
  close $report
}
