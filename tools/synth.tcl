set options [dict create -out build/syn/depth4 -depth 4 -top laxfield_ctx -sdc constraints/laxfield_ctx.sdc -threads 4 -keep {} -clock_gate {} -clock_gate_bits {}]
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {[dict exists $options $word]} {
        dict set options $word [lindex $argv [incr index]]
    } else {
        lappend sources $word
    }
}
set out [dict get $options -out]
set top [dict get $options -top]
file mkdir $out
set_thread_count [dict get $options -threads]

# LIBRARIES
# The first library sets the units (ps, fF), so the macros, in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, and the asynchronous flop and the latches have no
# place in a design with synchronous resets. Scan flops are swapped in by the
# layout flow. The instantiated clock gates stay, and others are inferred
# only where a gate cell is named below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQNx1* DHL* DLL*}

# REGISTERS
# Every register of the RTL keeps its own flop, so that the netlist pairs
# register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LOCAL CLOCK GATES
# With a gate cell named, registers that share an enable get a gate of that
# cell in place of their hold multiplexers. The test enable pins are joined
# to scan_en by the layout flow when it swaps in the scan flops.
set clock_gate [dict get $options -clock_gate]
if {$clock_gate ne ""} {
    set gate_options [list -cells $clock_gate]
    lassign [split [dict get $options -clock_gate_bits] :] least most
    if {$least ne ""} { lappend gate_options -min_bits $least }
    if {$most ne ""} { lappend gate_options -max_bits $most }
    set_clock_gating {*}$gate_options
}

# UNITS
# A count by unit keeps the named modules as levels of their own. That
# netlist only serves the count, since the flow reads the flat one.
set keep [dict get $options -keep]
if {[llength $keep]} {
    set_keep_hierarchy {*}[split $keep ,]
}

# DESIGN
read_rtl -top $top -parameter FWD_DEPTH=[dict get $options -depth] {*}$sources
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages
write_netlist $out/$top.v

# The equivalence check of a gated netlist needs the gates' hints beside the stages.
file delete -force $out/hints
if {$clock_gate ne ""} {
    write_hints $out/hints
}

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 5 > $out/worst_paths.txt
foreach clock {clk_core clk_noc} {
    report_checks -path_count 100000 -format end -to [all_registers -clock $clock -data_pins] > $out/endpoints_$clock.txt
}

# WORST PATH BY UNIT
# A unit is the instance path of the module that holds the capturing register.
proc unit_of {pin} {
    set register [lindex [split $pin /] 0]
    set parts [split [regsub -all {\[[^]]*\]} $register {}] .]
    if {[llength $parts] < 2} { return (top) }
    join [lrange $parts 0 end-1] .
}

set report [open $out/timing_by_unit.txt w]
foreach clock {clk_core clk_noc} {
    set worst [dict create]
    set channel [open $out/endpoints_$clock.txt]
    while {[gets $channel line] >= 0} {
        if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} continue
        set unit [unit_of $end]
        if {![dict exists $worst $unit]} {
            dict set worst $unit [list $slack $start $end 0]
        }
        if {$slack < 0} {
            dict set worst $unit [lreplace [dict get $worst $unit] 3 3 [expr {[lindex [dict get $worst $unit] 3] + 1}]]
        }
    }
    close $channel
    puts $report [format "%-8s %-28s %10s %8s  %s" clock unit slack_ps failing "start -> end"]
    dict for {unit row} $worst {
        lassign $row slack start end failing
        puts $report [format "%-8s %-28s %10.1f %8d  %s -> %s" $clock $unit $slack $failing $start $end]
    }
    puts $report ""
}
close $report

# CELL COUNT
# Buffers and ties are left out, since placement builds them anew.
set counts [dict create logic 0 buffers 0 ties 0 macros 0 registers 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic
        if {[string match DFF* $master]} { dict incr counts registers }
    }
}
set routed [expr {[dict get $counts logic] + 4000 + 2000}]
set report [open $out/cell_count.txt w]
puts $report "fwd_depth [dict get $options -depth]"
dict for {name value} $counts { puts $report "$name $value" }
puts $report "routed_estimate $routed"
close $report
