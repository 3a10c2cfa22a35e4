# SCAN ENABLE TREE RELEASE
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

# CONSTRAINT CHECKS
# The constraints are read once more with selections that fail when they
# match nothing, and every endpoint must then be timed.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command strict_$command
  proc $command {args} [string map [list @ $command] {
    set found [strict_@ {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      error "constraint selection '@ $args' matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(CONSTRAINTS_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename strict_$command $command
}

set report $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set text [read $file]
close $file
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
  error "$count unconstrained endpoints, listed in $report"
}

# MACRO CHECKS
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    error "macro [$inst getName] is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every signal pin of a macro must sit on a routing track of its layer.
set tracks [dict create]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {![dict exists $tracks $layer]} {
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict set tracks $layer [lmap coordinate [$grid getGridY] {list $coordinate 1}]
      } else {
        dict set tracks $layer [lmap coordinate [$grid getGridX] {list $coordinate 1}]
      }
      dict set tracks $layer [dict create {*}[concat {*}[dict get $tracks $layer]]]
    }
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {![dict exists [dict get $tracks $layer] $centre]} {
      error "pin [$iterm getName] of macro [$inst getName] is off the [$layer getName] tracks"
    }
  }
}

# SUPPLY CHECKS
# Cells are not yet legal, so the grid is checked as at the floorplan and
# the supply pins by their nets.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$iterm getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# SLACK BY CLOCK
# Worst and total negative setup slack of each clock at the flow's corner.
estimate_parasitics -placement
set summary [open $::env(REPORTS_DIR)/3_3_clock_slack.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set report $::env(REPORTS_DIR)/3_3_$name.rpt
  report_checks -path_delay max -path_group $name -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $report
  set file [open $report]
  set worst ""
  set total 0.0
  set failing 0
  while {[gets $file line] >= 0} {
    if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $file
  puts $summary [format "%-10s worst %9s ps  total %11.1f ps  failing %d" $name $worst $total $failing]
}
close $summary

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
