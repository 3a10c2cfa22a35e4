# INPUT HOLD DELAY
# Lane inputs may change 0 ps after the mean clock arrival, and the lane
# save registers under the north edge are clocked among the latest, so
# repair pads each of them with a chain of three or four BUFx2. Where the
# variant names delay cells, every register input that an input port
# reaches short of the hold margin first gets delay cells, one a pass, each
# the smallest that covers what the input still lacks at every corner.
# Repair then only tops up. The cells are dont_touch, so that setup repair
# neither removes nor resizes them.
proc worst_slacks {delay corner args} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $slacks
}

proc pin_slacks {pin corner} {
  list [dict get [worst_slacks min $corner -to [get_pins $pin]] $pin] \
    [dict get [worst_slacks max $corner -to [get_pins $pin]] $pin]
}

set input_ports [all_inputs -no_clocks]
set corners $::env(CORNERS)
set hold_margin $::env(HOLD_SLACK_MARGIN)

# CELL DELAYS
# Each cell is tried once at the worst input, and its hold gain and setup
# loss at every corner are read from the slacks there. The stage bars the
# delay cells again before this hook, and they are freed for the insertion
# alone, so that repair keeps its usual choice of cells.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set by_area [lsort -real -index 1 [lmap cell $::env(HOLD_DELAY_CELLS) {
  list $cell [get_property [lindex [get_lib_cells */$cell] 0] area]
}]]
set worst [lindex [lsort -real -stride 2 -index 1 \
  [worst_slacks min [lindex $corners 0] -from $input_ports -slack_max $hold_margin]] 0]
set delay_cells {}
if {$worst ne ""} {
  foreach entry $by_area {
    set cell [lindex $entry 0]
    set before [lmap corner $corners {pin_slacks $worst $corner}]
    set trial [insert_buffer -load_pins [get_pins $worst] -buffer_cell $cell \
      -buffer_name input_hold_trial -net_name input_hold_trial]
    estimate_parasitics -placement
    set gain [dict create]
    foreach corner $corners slacks $before {
      lassign $slacks hold setup
      lassign [pin_slacks $worst $corner] hold_after setup_after
      dict set gain $corner [list [expr {$hold_after - $hold}] [expr {$setup - $setup_after}]]
    }
    remove_buffers $trial
    estimate_parasitics -placement
    lappend delay_cells $cell $gain
    puts "Input hold delay: $cell adds [join [lmap corner $corners {
      format {%.1f ps at %s} [lindex [dict get $gain $corner] 0] $corner}] {, }]"
  }
}

# PASSES
set inserted {}
for {set pass 1} {$pass <= 3 && [llength $delay_cells] > 0} {incr pass} {
  set lacks [dict create]
  foreach corner $corners {
    dict for {pin slack} [worst_slacks min $corner -from $input_ports -slack_max $hold_margin] {
      dict set lacks $pin $corner [expr {$hold_margin - $slack}]
    }
  }
  if {[dict size $lacks] == 0} {
    break
  }
  set setup [dict create]
  foreach corner $corners {
    dict set setup $corner [worst_slacks max $corner -to [get_pins [dict keys $lacks]]]
  }
  set count 0
  dict for {pin lack} $lacks {
    foreach {cell gain} $delay_cells {
      set covers 1
      dict for {corner need} $lack {
        if {[lindex [dict get $gain $corner] 0] < $need} {
          set covers 0
        }
      }
      if {$covers} {
        break
      }
    }

    # An input that the cell would take below the setup margin at any
    # corner is left to repair.
    set fits 1
    foreach corner $corners {
      if {[dict exists $setup $corner $pin]
          && [dict get $setup $corner $pin] - [lindex [dict get $gain $corner] 1] < $::env(SETUP_SLACK_MARGIN)} {
        set fits 0
      }
    }
    if {$fits} {
      lappend inserted [get_full_name [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell \
        -buffer_name input_hold_delay -net_name input_hold_delay]]
      incr count
    }
  }
  estimate_parasitics -placement
  puts "Input hold delay: pass $pass, [dict size $lacks] inputs short of hold, $count delay cells"
}
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
foreach name $inserted {
  set_dont_touch [get_cells $name]
}
puts "Input hold delay: [llength $inserted] delay cells"
