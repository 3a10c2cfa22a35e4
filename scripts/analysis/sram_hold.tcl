set root [file normalize [file join [file dirname [info script]] .. ..]]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set trace [expr {[info exists ::env(TRACE)] && $::env(TRACE)}]
file mkdir $out_dir

# DESIGN
# One corner a session. The macros' typical views come last in LIB_FILES
# and serve every corner.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(ROUTED_DEF)

# The port budgets follow the mean clock arrival, which the constraints
# measure only on a built tree.
set ::clock_tree_built 1
read_sdc [file join $root constraints laxfield_ctx_func.sdc]
set_propagated_clock [all_clocks]

# The trace runs on placement parasitics, since it changes nets that the
# extraction no longer describes. Only its differences are used.
if {$trace} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  }
  source [file join $root flow layer_rc.tcl]
  estimate_parasitics -placement
} else {
  read_spef $::env(ROUTED_SPEF)
}

set block [ord::get_db_block]

# MACRO PINS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set input_pins {}
set output_pins {}
set clock_pins {}
set macro_inputs [dict create]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name "[$macro getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[$iterm isOutputSignal]} {
      lappend output_pins $pin
    } elseif {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    } else {
      lappend input_pins $pin
      dict lappend macro_inputs [$macro getName] $iterm
    }
  }
}
puts "SRAM hold: [llength $macros] macros, [llength $input_pins] inputs, [llength $output_pins] outputs, [llength $clock_pins] clock pins"

proc arrival_of {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Hold cells are the repair's, named holdNNN.
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffer chain in front of a pin, nearest first, up to the first cell
# with more than one signal input.
proc buffer_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      break
    }
    lappend chain $inst
    set net [[lindex $inputs 0] getNet]
  }
  return [list $chain $net]
}

# FAN-IN CONES
# Combinational cells between the launching registers and a set of pins,
# and the registers themselves.
proc fanin_cone {iterms} {
  set cells [dict create]
  set registers [dict create]
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      dict set registers [$inst getName] $inst
      continue
    }
    dict set cells [$inst getName] $inst
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend nets [$other getNet]
      }
    }
  }
  return [list $cells $registers]
}

if {$trace} {
  # TRACE
  # Every hold cell in the fan-in cone of a macro input is taken out of its
  # net, its loads joined to the net in front of it.
  proc worst_min_slack {pin} {
    set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
      return "-"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
  }
  set before [dict create]
  foreach pin $input_pins {
    dict set before [get_full_name $pin] [worst_min_slack $pin]
  }
  set iterms [concat {*}[dict values $macro_inputs]]
  lassign [fanin_cone $iterms] cells registers
  set removed 0
  dict for {name inst} $cells {
    if {![is_hold_cell $inst]} {
      continue
    }
    set front [[$inst findITerm A] getNet]
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {$load ne [$inst findITerm Y]} {
        $load disconnect
        $load connect $front
      }
    }
    [$inst findITerm A] disconnect
    incr removed
  }
  estimate_parasitics -placement
  set report [open [file join $out_dir trace_$corner.txt] w]
  puts $report "# pin slack_with_ps slack_without_ps"
  foreach pin $input_pins {
    set name [get_full_name $pin]
    puts $report [format "%s %s %s" $name [dict get $before $name] [worst_min_slack $pin]]
  }
  close $report
  puts "SRAM hold: $removed hold cells taken out of the macro input cones"
  exit 0
}

# CLOCK PINS
set report [open [file join $out_dir clock_pins_$corner.txt] w]
puts $report "# pin early_ps late_ps"
foreach pin $clock_pins {
  puts $report "[get_full_name $pin] [arrival_of $pin]"
}
close $report

# LAUNCHING FLOPS
# Every register whose output reaches a macro input pin, by macro.
set report [open [file join $out_dir launch_$corner.txt] w]
puts $report "# macro register_clock_pin early_ps late_ps"
set cone [dict create]
foreach macro $macros {
  lassign [fanin_cone [dict get $macro_inputs [$macro getName]]] cells registers
  set cone [dict merge $cone $cells]
  dict for {name inst} $registers {
    foreach iterm [$inst getITerms] {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      if {[$iterm getIoType] eq "INPUT" && [sta::is_clock $pin]} {
        set arrival [arrival_of $pin]
        if {$arrival ne ""} {
          puts $report "[$macro getName] $name/[[$iterm getMTerm] getName] $arrival"
        }
      }
    }
  }
}
close $report

# BUFFER CHAINS AT THE MACRO INPUTS
set report [open [file join $out_dir chains_$corner.txt] w]
puts $report "# pin source_net cells (name:master, nearest the pin first)"
foreach pin $input_pins {
  lassign [buffer_chain [sta::sta_to_db_pin $pin]] chain source
  puts $report "[get_full_name $pin] [expr {$source eq "NULL" ? "-" : [$source getName]}] [lmap inst $chain {format %s:%s [$inst getName] [[$inst getMaster] getName]}]"
}
close $report

# HOLD CELLS
# A hold cell counts against the macros when it lies in the fan-in cone of
# a macro input, between the launching registers and the pin.
set report [open [file join $out_dir hold_cells_$corner.txt] w]
puts $report "# cell master in_sram_input_cone"
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    puts $report "[$inst getName] [[$inst getMaster] getName] [dict exists $cone [$inst getName]]"
  }
}
close $report

# HOLD TREES
# Hold cells grouped by the net in front of them, with the pins that the
# group finally drives, so that each can be put to its endpoint.
set report [open [file join $out_dir hold_trees_$corner.txt] w]
puts $report "# head source cells sinks (pin:master)"
set hold_sinks [dict create]
proc pin_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[[[$iterm getInst] getMaster] getName]"
}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set front [[$inst findITerm A] getNet]
  set driver [driver_iterm $front]
  if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} {
    continue
  }
  set source [expr {$driver ne "NULL" ? [pin_label $driver] : [join [lmap bterm [$front getBTerms] {$bterm getName}]]}]

  # An input buffer names the port behind it.
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input_net [[[$driver getInst] findITerm A] getNet]
    if {$input_net ne "NULL" && [llength [$input_net getBTerms]] > 0} {
      append source ":[[lindex [$input_net getBTerms] 0] getName]"
    }
  }
  set count 0
  set sinks {}
  set sink_iterms {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set cell [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    incr count
    foreach load [[[$cell findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal] && [$load getIoType] ne "INPUT"} {
        continue
      }
      if {[is_hold_cell [$load getInst]]} {
        lappend queue [$load getInst]
      } else {
        lappend sinks [pin_label $load]
        lappend sink_iterms $load
      }
    }
    foreach bterm [[[$cell findITerm Y] getNet] getBTerms] {
      lappend sinks [$bterm getName]:port
    }
  }
  puts $report "[$inst getName] $source $count $sinks"
  foreach load $sink_iterms {
    dict set hold_sinks [$load getName] $load
  }
}
close $report

# The worst hold path into each register pin that a hold tree ends on, and
# through each logic pin.
set channel [open [file join $out_dir hold_sink_paths_$corner.json] w]
dict for {name iterm} $hold_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set direction [expr {[[$inst getMaster] isSequential] ? "-to" : "-through"}]
  with_output_to_variable text [list report_checks -path_delay min $direction $pin -format json]
  puts $channel "#PATH [get_full_name $pin] min"
  puts $channel $text
}
close $channel

# PATHS
# The worst path into each macro input, and the worst path from the macro
# into each register that its read data reaches, as the timer's JSON.
set channel [open [file join $out_dir input_paths_$corner.json] w]
foreach pin $input_pins {
  foreach delay {min max} {
    with_output_to_variable text [list report_checks -path_delay $delay -to $pin -format json]
    puts $channel "#PATH [get_full_name $pin] $delay"
    puts $channel $text
  }
}
close $channel

set channel [open [file join $out_dir output_paths_$corner.json] w]
foreach macro $macros {
  foreach delay {min max} {
    with_output_to_variable text [list report_checks -path_delay $delay -from [get_cells [$macro getName]] \
      -format json -group_path_count 100000 -endpoint_path_count 1]
    puts $channel "#PATH [$macro getName] $delay"
    puts $channel $text
  }
}
close $channel
puts "SRAM hold: done at [clock format [clock seconds] -format %T]"
