# THRESHOLD RECOVERY
# Logic cells on LVT whose worst setup slack at SS is above VT_RECOVERY_SLACK
# move to the RVT cell of the same size, which has the same footprint, so
# the placement and the global routes stand. Clock cells, delay cells and
# the cells that the flow keeps are left alone. Paths that then fall under
# VT_RECOVERY_KEEP get their cells back, a pass at a time.
set recovery_corner [lindex $::env(CORNERS) 0]

proc output_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES
set swapped [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(BUF|INV|ICG|HB|TIE|DFF|SDF)} $master]} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch]} {
    continue
  }
  set slack [output_slack $inst]
  if {$slack eq "" || $slack < $::env(VT_RECOVERY_SLACK)} {
    continue
  }
  set rvt [get_lib_cells */${base}_ASAP7_75t_R]
  if {[llength $rvt] == 0} {
    continue
  }
  replace_cell $inst [lindex $rvt 0]
  dict set swapped [get_full_name $inst] $master
}
puts "Threshold recovery: [dict size $swapped] LVT cells with over $::env(VT_RECOVERY_SLACK) ps of slack moved to RVT"

# PATHS THAT FELL TOO FAR
for {set pass 1} {$pass <= 5} {incr pass} {
  set restored 0
  foreach path [find_timing_paths -path_delay max -scenes $recovery_corner -slack_max $::env(VT_RECOVERY_KEEP) \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} {
        replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
        dict unset swapped $name
        incr restored
      }
    }
  }
  puts "Threshold recovery: pass $pass, $restored cells back on LVT"
  if {$restored == 0} {
    break
  }
}
puts "Threshold recovery: [dict size $swapped] cells on RVT"
