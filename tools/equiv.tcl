set options [dict create -checker eqcheck -reference gatesyn -netlist "" -work "" -depth 4 -stages "" -scan 0 -threads 4 -wall 3600 -top laxfield_ctx -clocks {clk_core clk_noc clk_scan} -clock_gates {} -golden ""]
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {[dict exists $options $word]} {
        dict set options $word [lindex $argv [incr index]]
    } else {
        lappend sources [file normalize $word]
    }
}
set top [dict get $options -top]
set scan [dict get $options -scan]
set netlist [file normalize [dict get $options -netlist]]
set golden [dict get $options -golden]
if {$golden ne ""} { set golden [file normalize $golden] }
set stages [dict get $options -stages]
if {$stages ne ""} { set stages [file normalize $stages] }
foreach design [list $netlist $golden] {
    if {$design ne "" && ![file exists $design]} {
        puts stderr "equiv: no netlist at $design"
        exit 5
    }
}

# WORK FOLDER
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
file mkdir [dict get $options -work]
set work [exec realpath [dict get $options -work]]
set inputs $work/in
file delete -force $inputs
file mkdir $inputs
cd $work

# LIBRARIES
# SLVT is read too, since repair in the layout flow may use it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]
set cells {}
foreach library [concat $libraries $macros] {
    set copy $inputs/[file tail [regsub {\.gz$} $library {}]]
    if {[string match *.gz $library]} {
        exec gzip -dc $library > $copy
    } else {
        file copy -force $library $copy
    }
    lappend cells in/[file tail $copy]
}

# NETLIST COPIES
# Physical cells have no function and no Liberty view, so they are dropped
# from each copy. With scan, scan_out becomes an inner wire.
proc copy_netlist {source copy scan} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);} $text {} text
    if {$scan && [regexp -indices {module\s+\w+\s*\(([^;]*)\)\s*;} $text -> range]} {
        set ports [lmap port [split [string range $text {*}$range] ,] { string trim $port }]
        set ports [lsearch -all -inline -not -exact $ports scan_out]
        set text [string replace $text {*}$range [join $ports ",\n    "]]
        regsub -line {^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)} $text {\1wire\2} text
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
}

copy_netlist $netlist $inputs/netlist.v $scan

# GOLDEN
# A golden netlist is compared register by register, with the macros read
# from their Liberty views on both sides. Otherwise the golden is a reference
# of the RTL, and with scan stitched scan_out leaves it too, since only the
# netlist drives it.
if {$golden ne ""} {
    copy_netlist $golden $inputs/golden.v $scan
    set designs [list 'in/golden.v' 'in/netlist.v']
    set mode strict
} else {
    set command [list [dict get $options -reference] ref --top $top -G FWD_DEPTH=[dict get $options -depth] --threads [dict get $options -threads]]
    foreach library [concat $libraries $macros] { lappend command --lib $library }
    if {$scan} { lappend command --remove-port scan_out }
    lappend command -o $inputs/reference.v --findings $inputs/reference.findings {*}$sources
    if {[catch {exec {*}$command 2>@stderr >@stdout}]} {
        puts stderr "equiv: the reference could not be written"
        exit 5
    }
    set designs [list "\['in/reference.v', 'in/reference.v.boxes'\]" "\['in/netlist.v', 'in/reference.v.boxes'\]"]
    set mode replace
}

# JOB
set hints {}
if {$stages ne "" && [file isdirectory $stages]} {
    file copy -force $stages $inputs/stages
    set hints "\['in/stages'\]"
}
set quoted [lmap file $cells { format '%s' $file }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
foreach design $designs { puts $job "  - $design" }
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: $mode"
puts $job "golden_x: free"
if {$golden eq ""} { puts $job "coarse_cells: true" }
puts $job "clock: \[[join [dict get $options -clocks] {, }]\]"
puts $job "control_rule: off"
if {$scan} { puts $job "constants: {scan_en: 0}" }
if {[dict get $options -clock_gates] ne ""} { puts $job "clock_gates: [dict get $options -clock_gates]" }
if {$hints ne ""} { puts $job "hints: $hints" }
puts $job "threads: [dict get $options -threads]"
puts $job "budget_wall_s: [dict get $options -wall]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# CHECK
set status [catch {exec [dict get $options -checker] --config job.yaml 2>@stderr >@stdout} result outcome]
set code [expr {$status ? [lindex [dict get $outcome -errorcode] end] : 0}]
if {![string is integer -strict $code]} { set code 5 }
puts "equiv: eqcheck exit $code in $work"
exit $code
