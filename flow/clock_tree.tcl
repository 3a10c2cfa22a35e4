source [file join [file dirname [info script]] clock_figures.tcl]

# TREE WALK
# Register clock pins below a net, through the buffers and inverters of
# the tree and the gates that synthesis inferred. Each entry is the pin
# and the net that drives it.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[$inst findITerm GCLK] ne "NULL" && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        set output [$inst findITerm GCLK]
      }
      if {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL")
          || $output eq "NULL"} {
        lappend sinks [list $iterm $net]
      } elseif {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# MACRO CLOCK PINS
# Each macro gets a clock buffer of its own beside its clock pin, hung one
# level above the leaf buffer that clocks the nearest flop of its region.
# It starts early and is brought into line with the flops by the region
# balance below. A 25 fF macro pin on a shared leaf net would delay that
# leaf's flops instead. A macro clock that has a gate of its own is hung
# the same way at the gate, which moves beside the macro's clock pin.
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  dict lappend macro_pins [list [$iterm getInst] $net] $iterm
}
set macro_buffers {}
dict for {key iterms} $macro_pins {
  lassign $key macro gated_net
  set macro_gate NULL
  set macro_pin [lindex $iterms 0]
  if {[$macro findITerm GCLK] ne "NULL"} {
    set macro_gate $macro
    foreach iterm [[[$macro_gate findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin $iterm
      }
    }
    set macro [$macro_pin getInst]
  }
  lassign [iterm_centre $macro_pin] pin_x pin_y
  set nearest ""
  foreach sink [tree_sinks $gated_net] {
    lassign $sink flop_pin leaf_net
    if {[[[$flop_pin getInst] getMaster] isBlock]} {
      continue
    }
    # The macro hangs above a buffer leaf, never below a register group gate.
    set leaf_driver [driver_of $leaf_net]
    if {[$leaf_driver findITerm A] eq "NULL"} {
      continue
    }
    set above [[$leaf_driver findITerm A] getNet]
    if {$above ne $gated_net && [[driver_of $above] findITerm A] eq "NULL"} {
      continue
    }
    lassign [iterm_centre $flop_pin] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $leaf_net
    }
  }
  set parent [[[driver_of $leaf] findITerm A] getNet]
  if {$parent ne $gated_net} {
    set parent [[[driver_of $parent] findITerm A] getNet]
  }

  # An SRAM gate adds more delay than the buffer it stands for, so where
  # the variant sets MACRO_GATE_LEVELS it hangs that many levels higher.
  if {$macro_gate ne "NULL" && [info exists ::env(MACRO_GATE_LEVELS)]} {
    for {set level 0} {$level < $::env(MACRO_GATE_LEVELS) && $parent ne $gated_net} {incr level} {
      set above [driver_of $parent]
      if {[$above findITerm A] eq "NULL"} {
        break
      }
      set parent [[$above findITerm A] getNet]
    }
  }
  if {$macro_gate ne "NULL"} {
    replace_cell [get_cells [$macro_gate getName]] [get_lib_cells */$::env(CLOCK_GATE_CELL)]
    set buffer $macro_gate
    [$buffer findITerm CLK] connect $parent
  } else {
    # Buffer and net take different names, or the netlist declares one name twice.
    set index [llength $macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)] "clk_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clk_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  set side [expr {$pin_x > [[$macro getBBox] xCenter] ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu) - [[$buffer getMaster] getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
}
global_connect
puts "Clock tree: [llength $macro_buffers] macro clock buffers and gates"

# REGION BALANCE
# The trees of the five gates and of the ungated branch come out with
# different latencies, since their regions differ in size. The earlier
# ones get delay buffers between their root and their tree, and the macro
# clock buffers get them at their input, one at a time, until their mean
# latency at the slow corner is within half a buffer of the latest region.
proc region_latency {root corner clock} {
  set sinks [tree_sinks $root]
  set step [expr {max(1, [llength $sinks] / 40)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set iterm [lindex $sinks $index 0]
    lassign [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner $clock] early late
    set sum [expr {$sum + ($corner eq "slow" ? $late : $early)}]
    incr count
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set roots {}
foreach name $::clock_tree_roots {
  lappend roots [driver_of [$block findNet $name]]
}
set latency [dict create]
foreach driver [concat $roots $macro_buffers] {
  dict set latency $driver [region_latency [[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet] slow clk_core]
}

# The latest region sets the target. A macro clock that comes out later
# still is left as it is, since delay can't make it earlier.
set target [tcl::mathfunc::max {*}[lmap driver $roots {dict get $latency $driver}]]
set roots [concat $roots $macro_buffers]

# The clk_noc tree is brought to the same latency. In shift mode clk_scan
# clocks both domains, and the paths between them then need their trees
# in step for hold.
set noc_select [driver_of [$block findNet $::clock_noc_root]]
dict set latency $noc_select [region_latency [$block findNet $::clock_noc_root] slow clk_noc]
lappend roots $noc_select
set clock_of [dict create $noc_select clk_noc]
foreach driver $roots {
  unset_dont_touch [get_cells [$driver getName]]
}

# Where the variant sets MACRO_CLOCK_ADVANCE, the macro clocks aim that
# much ahead of the registers, which gives the macros' 50 ps hold time at
# FF from their own clock instead of from hold buffers on their inputs.
# Their latency is then read again after their region's delay buffers went
# in. Release 1.0's layout read every latency once, before any delay, and
# its database is kept as built.
set advance [expr {[info exists ::env(MACRO_CLOCK_ADVANCE)] ? $::env(MACRO_CLOCK_ADVANCE) : 0}]

# The balance matches mean latencies, and a delayed region keeps its own
# spread, so its latest sinks stand out past the latest region's mean.
# Where the variant sets REGION_BALANCE_MARGIN, the other regions aim that
# much under the target.
set region_margin [expr {[info exists ::env(REGION_BALANCE_MARGIN)] ? $::env(REGION_BALANCE_MARGIN) : 0}]
set delay_count 0
set delay_buffers {}
foreach driver $roots {
  set output [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
  set aim [expr {$driver in $macro_buffers ? $target - $advance : $target - $region_margin}]
  set before [dict get $latency $driver]
  if {$driver in $macro_buffers && [info exists ::env(MACRO_CLOCK_ADVANCE)]} {
    set before [region_latency [$output getNet] slow clk_core]
  }
  set now $before
  lassign [$driver getLocation] x y
  set added 0
  while {$added < 12 && $now < $aim} {
    set location [list [expr {double($x) / $dbu}] [expr {double($y + $row_height * (2 + $added % 4)) / $dbu}]]
    if {$driver in $macro_buffers} {
      set clock_input [expr {[$driver findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
      set buffer [insert_buffer -load_pins [get_pins [$driver getName]/$clock_input] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
        -location $location -buffer_name clk_delay_buffer -net_name clk_delay]
    } else {
      set buffer [insert_buffer -net [get_nets [[$output getNet] getName]] -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
        -location $location -buffer_name clk_delay_buffer -net_name clk_delay]
    }
    set buffer [$block findInst [get_full_name $buffer]]
    estimate_parasitics -placement
    set later [region_latency [$output getNet] slow [expr {[dict exists $clock_of $driver] ? "clk_noc" : "clk_core"}]]

    # A buffer that overshoots by more than the gap it closes comes out again.
    if {$later - $aim > $aim - $now} {
      set input [[$buffer findITerm A] getNet]
      set loads [[$buffer findITerm Y] getNet]
      foreach iterm [$loads getITerms] {
        if {$iterm ne [$buffer findITerm Y]} {
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $loads
      estimate_parasitics -placement
      break
    }
    lappend delay_buffers [$buffer getName]
    set now $later
    incr added
    incr delay_count
  }
  puts [format "Clock tree: %s from %.1f to %.1f ps against %.1f ps, %d delay buffers" \
    [$driver getName] $before $now $aim $added]
}
foreach name [concat [lmap driver $roots {$driver getName}] $delay_buffers] {
  set_dont_touch [get_cells $name]
}
puts "Clock tree: $delay_count delay buffers"

# CLOCK NETS OFF M7
# Every block M7 track lies next to a reserved one, so an M7 spacing of
# twice the minimum fits nowhere. Clock nets that the tree builder left
# without a rule get one with that spacing, which keeps them off M7 as
# the tree's own rule already keeps its upper levels.
create_ndr -name clock_leaf -spacing {M7 0.064}
set ruled 0
foreach root [lmap port {clk_core clk_noc clk_scan} {[$block findBTerm $port] getNet}] {
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$net getNonDefaultRule] eq "NULL" && ![$net isDoNotTouch]} {
      assign_ndr -ndr clock_leaf -net [$net getName]
      incr ruled
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
          && ([$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL")} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "Clock tree: $ruled clock nets kept off M7"

# SYNCHRONIZER INPUTS
# In shift mode clk_scan clocks both domains, and a crossing then becomes
# a path within one clock that shares only the clk_scan port buffer, so it
# gets almost no pessimism removal. The functional constraints drop the
# hold check of every crossing, so the repair never sees these paths.
# Each synchronizer's first stage therefore gets a short delay on D.
set sync_buffers {}
foreach inst [$block getInsts] {
  if {![string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    continue
  }
  for {set stage 0} {$stage < $::env(SYNC_HOLD_STAGES)} {incr stage} {
    set buffer [insert_buffer -load_pins [get_pins [$inst getName]/D] -buffer_cell $::env(SYNC_HOLD_BUFFER) \
      -buffer_name sync_hold_buffer -net_name sync_hold]
    lappend sync_buffers [get_full_name $buffer]
  }
}
foreach name $sync_buffers {
  set_dont_touch [get_cells $name]
}
puts "Clock tree: [llength $sync_buffers] delay buffers at synchronizer inputs"

# TIMING REPAIR
# Port delays follow the mean clock arrival, which exists only now, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  source [file join [file dirname [info script]] input_hold.tcl]
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
write_clock_figures $::env(REPORTS_DIR)/4_clock_tree.rpt
