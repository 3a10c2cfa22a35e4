# TARGETS
set slvt_limit 35.0
set target_utilization 53.0
set utilization_tolerance 2.0

# REPORTING
set failures 0
proc check {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc load_def {path} {
  set db [odb::dbDatabase_create]
  foreach lef $::env(LEF_FILES) {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    error "cannot read $path"
  }
  return [$chip getBlock]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy]}]
}

# VT MIX
# Fill, tap and decap cells carry no logic and are left out of the count.
set block [load_def $::env(ROUTED_DEF)]
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set cells 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend other [$master getName]
  }
}
set slvt [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
puts [format "INFO vt_counts: %d cells, RVT %d, LVT %d, SLVT %d, SRAM %d" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM]]
check vt_flavor [expr {[llength $other] == 0}] \
  "[llength $other] cells of no known flavor[expr {[llength $other] ? ", first [lindex $other 0]" : ""}]"
check vt_slvt [expr {$cells > 0 && $slvt <= $slvt_limit}] \
  [format "SLVT %d of %d cells, %.1f%% (limit %.0f%%)" [dict get $counts SL] $cells $slvt $slvt_limit]

# UTILIZATION
# Counted as the flow counts it: cells and macros over the core. At the
# floorplan that is every instance. The routed figure leaves fill and decap
# out, but keeps the taps, the tree and the repair buffers.
set routed_core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set routed_utilization [expr {100.0 * $area / [core_area $block]}]
set dbu [$block getDbUnitsPerMicron]

set floorplan [load_def $::env(FLOORPLAN_DEF)]
set start_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_utilization [expr {100.0 * $start_area / [core_area $floorplan]}]
set floorplan_core [$floorplan getCoreArea]
check utilization_start [expr {abs($start_utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% at the floorplan (target %.0f%% +-%.0f)" $start_utilization $target_utilization $utilization_tolerance]
check core_kept [expr {[$floorplan_core xMin] == [$routed_core xMin] && [$floorplan_core yMin] == [$routed_core yMin]
    && [$floorplan_core xMax] == [$routed_core xMax] && [$floorplan_core yMax] == [$routed_core yMax]}] \
  [format "routed core %.3f x %.3f um, floorplan core %.3f x %.3f um" \
    [expr {double([$routed_core dx]) / $dbu}] [expr {double([$routed_core dy]) / $dbu}] \
    [expr {double([$floorplan_core dx]) / $dbu}] [expr {double([$floorplan_core dy]) / $dbu}]]
puts [format "INFO utilization_routed: %.1f%% of the core, cells with taps, tree and repair buffers, and macros" \
  $routed_utilization]

if {$failures > 0} {
  puts "Cell check: $failures failed"
  exit 1
}
puts "Cell check: all passed"
