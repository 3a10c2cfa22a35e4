source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir clock_domain.tcl]

# DESIGN
# The signed-off database is only read. Everything this session makes goes
# to the variant's own folders.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source [file join $flow_dir route_layers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New cells and taps are sought within this distance of their anchor.
set room_window [expr {round(8.0 * $dbu)}]

# EDIT RECORD
# Cells added and removed, nets whose pins changed, inputs of removed
# logic, and the register pins whose paths are new.
set added {}
set removed {}
set touched [dict create]
set freed [dict create]
set endpoints {}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  return $net
}

proc removal_entry {inst} {
  lassign [$inst getLocation] x y
  return [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# DEAD LOGIC SWEEP
# A net left without loads takes its driver with it, and so on back
# through the cone. Registers and ports stop the sweep.
proc sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$inst ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    return
  }
  dict unset ::touched [$net getName]
  if {$inst eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend ::removed [removal_entry $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach name [lsort -unique $inputs] {
    set input [$::block findNet $name]
    dict set ::touched $name 1
    dict set ::freed $name 1
    sweep $input
  }
}

# The old next-state logic of a register pin is cut off and swept.
proc release_input {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  dict set ::touched [$net getName] 1
  sweep $net
}

# SIGNAL TAPS
# A register's stored value is found on its QN net inverted, and on every
# net of the buffer and inverter tree behind it with the polarity that the
# tree gives. A tap must feed logic, have fed the logic that the change
# removed, or be the register's own output, which keeps hold-buffer chains
# into data and scan pins out.
proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc feeds_logic {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![is_repeater $master] && [$master findMTerm CLK] eq "NULL"} {
      return 1
    }
  }
  return 0
}

proc signal_tree {net inverted} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![is_repeater $master]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      set found [concat $found [signal_tree $output [expr {$inverted ^ [string match *INV* [$master getName]]}]]]
    }
  }
  return $found
}

proc distance {net point} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] pin_x pin_y
    set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return $best
}

# Polarity is "true" for the stored value and "inverted" for its complement.
# The tap nearest to the anchor is taken, and a net that the ECO reroutes
# anyway counts as the room window nearer, so that few other nets change.
proc signal {inst polarity anchor} {
  set root [pin_net $inst QN]
  set wanted [expr {$polarity eq "inverted"}]
  set point [center $anchor]
  set candidates {}
  foreach entry [signal_tree $root 1] {
    lassign $entry net inverted
    if {$inverted != $wanted || ($net ne $root && ![dict exists $::freed [$net getName]] && ![feeds_logic $net])} {
      continue
    }
    set length [distance $net $point]
    if {[dict exists $::touched [$net getName]]} {
      set length [expr {$length - $::room_window}]
    }
    lappend candidates [list $length $net]
  }
  if {![llength $candidates]} {
    error "no $polarity tap of [$inst getName]"
  }
  return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

# ROOM FOR NEW CELLS
# A new cell goes to a row position near its anchor that holds only filler
# or empty sites. Each filler that it removes counts as one micron of
# distance, and one that it cuts as two, because the rest of a cut filler
# needs new fill. The cheapest position is taken.
set fill_masters $::env(FILL_CELLS)

proc is_filler {inst} {
  foreach pattern $::fill_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc place_in_room {inst anchor} {
  set width [[$inst getMaster] getWidth]
  lassign [center $anchor] anchor_x anchor_y
  set x_low [expr {$anchor_x - $::room_window}]
  set x_high [expr {$anchor_x + $::room_window}]
  set y_low [expr {$anchor_y - $::room_window}]
  set y_high [expr {$anchor_y + $::room_window}]

  set cells [dict create]
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] <= $x_low - $width || [$box xMin] >= $x_high + $width || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
      continue
    }
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [is_filler $other] $other]
  }

  set candidates {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y < $y_low || $row_y > $y_high} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set middle_y [expr {$row_y + [$site getHeight] / 2}]
    set row_end [expr {$row_x + [$row getSiteCount] * $step}]
    set occupants [expr {[dict exists $cells $row_y] ? [dict get $cells $row_y] : {}}]
    set first [expr {$row_x + max(0, ($x_low - $row_x) / $step) * $step}]
    for {set x $first} {$x <= $x_high && $x + $width <= $row_end} {incr x $step} {
      set fillers {}
      set cuts 0
      set blocked 0
      foreach occupant $occupants {
        lassign $occupant left right filler other
        if {$right <= $x || $left >= $x + $width} {
          continue
        }
        if {!$filler} {
          set blocked 1
          break
        }
        if {$left < $x || $right > $x + $width} {
          incr cuts
        }
        lappend fillers $other
      }
      if {!$blocked} {
        set cost [expr {abs($x + $width / 2 - $anchor_x) + abs($middle_y - $anchor_y) + ([llength $fillers] + $cuts) * $::dbu}]
        lappend candidates [list $cost $x $row_y [$row getOrient] $fillers]
      }
    }
  }
  if {![llength $candidates]} {
    error "no room for [$inst getName] near [$anchor getName]"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] -> x y orient fillers
  foreach filler $fillers {
    lappend ::removed [removal_entry $filler]
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# NEW CELLS
# Inputs are given as pin and net pairs. A gate drives a new net from Y,
# named after the gate with _y added, since a netlist cannot give a cell
# and a net one name.
proc add_cell {name master anchor} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot add $name as $master"
  }
  place_in_room $cell $anchor
  lappend ::added $cell
  return $cell
}

proc add_gate {name master anchor inputs} {
  set gate [add_cell $name $master $anchor]
  foreach {pin net} $inputs {
    connect $gate $pin $net
  }
  set output [new_net ${name}_y]
  connect $gate Y $output
  return $output
}

# Delay buffer in front of a register pin, for a hold miss.
proc add_delay {inst pin} {
  set prefix $::env(FLOW_VARIANT)_hold_
  set index [llength [lsearch -all -glob [lmap cell $::added {$cell getName}] $prefix*]]
  set net [add_gate $prefix$index $::env(HOLD_BUF_CELL) $inst [list A [pin_net $inst $pin]]]
  connect $inst $pin $net
}

# TIMING OF THE NEW PATHS
proc pin_slack {pin corner delay} {
  with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $delay -scene $corner -format end]
  if {![regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $text -> slack]} {
    return ""
  }
  return $slack
}

proc hold_misses {} {
  set misses {}
  foreach pin $::endpoints {
    set slack [pin_slack $pin fast min]
    if {$slack ne "" && $slack < $::env(HOLD_SLACK_MARGIN)} {
      lappend misses $pin
    }
  }
  return $misses
}

proc remove_touched_wires {} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A digest of each net's routing, to count the nets that the ECO rerouted.
proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set sum 0
  for {set i 0} {$i < [$wire length]} {incr i} {
    set sum [expr {($sum * 31 + [$wire getOpcode $i] * 65599 + [$wire getData $i]) % 2305843009213693951}]
  }
  return $sum
}

# START STATE
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_digest $net]
}

# LOGIC CHANGE
global_route -start_incremental
source $::env(ECO_CHANGE)

# PLACEMENT
# The new cells already stand on legal sites. Every other cell is locked,
# so the legalizer can move none of them, and gets its status back after.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# ROUTES OF CHANGED NETS
remove_touched_wires
global_route -end_incremental

# HOLD ON THE NEW PATHS
# The fast corner is judged on global-route parasitics before detailed
# routing, and each pin that misses gets a delay buffer, up to three.
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set misses [hold_misses]
  if {![llength $misses]} {
    break
  }
  global_route -start_incremental
  foreach pin $misses {
    puts "Hold miss at $pin, round $round: delay buffer added"
    add_delay [$block findInst [file dirname $pin]] [file tail $pin]
  }
  remove_touched_wires
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# DETAILED ROUTE
# A pin that the router finds no access to (DRT-1231) can sit on an
# untouched net. That net's wires are removed as well, and the route
# runs again.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == 3} {
    error $message
  }
  foreach {-> name} $pins {
    set net [[$block findITerm $name] getNet]
    puts "No access to $name: wires of [$net getName] removed"
    dict set touched [$net getName] 1
    odb::dbWire_destroy [$net getWire]
  }
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type:} [read $file]]]
  close $file
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]

# FILL
# Only the gaps that the new cells left are filled.
filler_placement -prefix FILLER_$::env(FLOW_VARIANT)_ $fill_masters
global_connect
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}
file delete $::env(OBJECTS_DIR)/6_0_eco.spef

# REPORT
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $report "ECO $::env(FLOW_VARIANT) from $::env(ECO_BASE_ODB)"
puts $report "change script [file tail $::env(ECO_CHANGE)]"
puts $report ""
puts $report "cells_added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  %-40s %-24s %9s %9s %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
}
puts $report "cells_removed [llength $removed]"
foreach entry $removed {
  puts $report [format "  %-40s %-24s %9s %9s" {*}$entry]
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts $report "cells_moved [llength $moved]"
foreach name $moved {
  puts $report "  $name"
}
set rerouted {}
set nets_removed {}
dict for {name digest} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend nets_removed $name
  } elseif {[wire_digest $net] ne $digest} {
    lappend rerouted $name
  }
}
set nets_added {}
foreach net [$block getNets] {
  if {![dict exists $start_wires [$net getName]]} {
    lappend nets_added [$net getName]
  }
}
puts $report "nets_rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $report "  $name"
}
puts $report "nets_removed [llength $nets_removed]"
foreach name $nets_removed {
  puts $report "  $name"
}
puts $report "nets_added [llength $nets_added]"
foreach name $nets_added {
  puts $report "  $name"
}
puts $report "router_violations $violations"
puts $report "antenna_violations $antenna_violations"
puts $report ""

# Setup at the slow corner and hold at the fast one, in ps.
puts $report "new path slack (ps)"
set failing 0
foreach pin $endpoints {
  set setup [pin_slack $pin slow max]
  set hold [pin_slack $pin fast min]
  puts $report [format "  %-44s setup slow %9s  hold fast %9s" $pin $setup $hold]
  if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0} {
    incr failing
  }
}
puts $report ""

# Chain lengths in the stitch report's form, for the scan check.
set chain_clocks [dict keys [dict create {*}$::env(SCAN_CHAIN_SPLIT)]]

proc next_on_chain {net chain_end} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $chain_end} {
        lappend found END
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater [$inst getMaster]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "$::env(SCAN_IN)\[$index\]"] getNet]
  set flops {}
  while 1 {
    set found [next_on_chain $net "$::env(SCAN_OUT)\[$index\]"]
    if {[llength $found] != 1} {
      error "scan chain $index has [llength $found] successors after [llength $flops] flops"
    }
    if {$found eq "END"} {
      break
    }
    lappend flops $found
    set net [pin_net $found QN]
  }
  set clocks {}
  foreach root [clock_roots [pin_net [lindex $flops 0] CLK]] {
    if {$root in $chain_clocks} {
      lappend clocks $root
    }
  }
  puts $report [format "Scan chain %2d: %s, %d flops" $index [join $clocks " "] [llength $flops]]
}
close $report

# RESULT
# A layout with router or antenna violations or a failing new path is
# kept under the flow's name for failed steps, so that make does not take
# it as done.
if {$violations || $antenna_violations || $failing} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error "ECO $::env(FLOW_VARIANT): $violations router violations, $antenna_violations antenna violations,\
    $failing new paths failing"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
