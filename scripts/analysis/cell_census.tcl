set root [file normalize [file join [file dirname [info script]] .. ..]]
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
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

# The port budgets follow the mean clock arrival, which needs the
# propagated tree before the constraints are read.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc [file join $root constraints laxfield_ctx_func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)

# SUMMARY
set report [file join $out_dir timing_$corner.txt]
report_tns > $report
report_worst_slack -max -digits 2 >> $report
foreach clock {clk_core clk_noc} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 5 >> $report
}
report_power >> $report

# REGISTERS BY CLOCK
set domain [dict create]
foreach clock {clk_core clk_noc} {
  foreach inst [all_registers -clock $clock -cells] {
    dict lappend domain [get_full_name $inst] $clock
  }
}

# Unconstrained pins give a slack of about 1e30, written as inf.
proc slack_text {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return inf
  }
  return [format %.2f $slack]
}

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values inf]
  if {[llength $numbers] == 0} {
    return inf
  }
  return [format %.2f [tcl::mathfunc::min {*}$numbers]]
}

# INSTANCES AND PINS
set scene [sta::cmd_scene]
set modeled [dict create]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set instances [open [file join $out_dir instances_$corner.tsv] w]
puts $instances [join {instance master area_um2 macro domain output_slack_ps input_slack_ps clock_output leakage_w} \t]
set write_pins [expr {[info exists ::env(WRITE_PINS)] && $::env(WRITE_PINS)}]
if {$write_pins} {
  set pins [open [file join $out_dir pins.tsv] w]
  puts $pins [join {instance pin direction net clock} \t]
}

foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set outputs {}
  set inputs {}
  set clock_output 0
  set clocks [expr {[dict exists $domain $name] ? [join [dict get $domain $name] ,] : ""}]
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    set clock [sta::is_clock $pin]
    # Clock gates are no registers to the timer, so their clock comes from the pin.
    if {$clocks eq "" && [$pin port_name] eq "CLK"} {
      if {![catch {get_property $pin clock_domains} found]} {
        set clocks [join [lmap domain_clock $found {get_name $domain_clock}] ,]
      }
    }
    if {$write_pins} {
      set net [$pin net]
      puts $pins [join [list $name [$pin port_name] $direction [expr {$net eq "NULL" ? "" : [get_full_name $net]}] $clock] \t]
    }
    if {$direction eq "output"} {
      lappend outputs [slack_text $pin]
      set clock_output [expr {$clock_output || $clock}]
    } elseif {$direction eq "input" && !$clock} {
      lappend inputs [slack_text $pin]
    }
  }
  # Fill, decap and tap cells have no Liberty view, so their leakage is left empty.
  set master_name [$master getName]
  if {![dict exists $modeled $master_name]} {
    dict set modeled $master_name [expr {[llength [get_lib_cells -quiet */$master_name]] > 0}]
  }
  set leakage ""
  if {[dict get $modeled $master_name]} {
    set leakage [format %.6e [lindex [sta::instance_power $inst $scene] 2]]
  }
  puts $instances [join [list $name $master_name [format %.6f $area] [$master isBlock] $clocks \
    [worst $outputs] [worst $inputs] $clock_output $leakage] \t]
}
close $instances

if {$write_pins} {
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    puts $pins [join [list PORT [string map {\\ {}} [$term getName]] [string tolower [$term getIoType]] \
      [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}] 0] \t]
  }
  close $pins
}
puts "Census of $corner written to $out_dir"
