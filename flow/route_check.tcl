# The reservation's offset and pitch are the flow's own settings.
set settings [dict create]
set file [open [file join [file dirname [info script]] config.mk]]
while {[gets $file line] >= 0} {
  if {[regexp {^export\s+(M7_RESERVED_\w+)\s*\??=\s*(\S+)} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set top_level [$m7 getRoutingLevel]
set half [expr {[$m7 getWidth] / 2}]
set pitch [expr {round([dict get $settings M7_RESERVED_PITCH] * $dbu)}]
set first [expr {[$die xMin] + round([dict get $settings M7_RESERVED_OFFSET] * $dbu)}]

set failures 0
proc check {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

# WIRE SHAPES
# Each shape of a net's wire as {layer xMin yMin xMax yMax}, with a via
# given by its metal enclosures.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc touches_reserved {x1 x2} {
  global first pitch half
  set k [expr {max(0, ($x1 - $half - $first) / $pitch)}]
  for {set track [expr {$first + $k * $pitch}]} {$track - $half < $x2} {incr track $pitch} {
    if {$track + $half > $x1 && $track - $half < $x2} {
      return 1
    }
  }
  return 0
}

# M7 RESERVATION
set covered [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  for {set x $first} {$x < [$die xMax]} {incr x $pitch} {
    if {$x - $half >= [$box xMin] && $x + $half <= [$box xMax]} {
      dict set covered $x 1
    }
  }
}
set open 0
for {set x $first} {$x + $half <= [$die xMax]} {incr x $pitch} {
  if {![dict exists $covered $x]} {
    incr open
  }
}
check reserved_blocked [expr {$open == 0}] "[dict size $covered] reserved M7 tracks blocked, $open open"

# CLOCK NETS
# Every net from a clock port through selects, buffers, inverters and
# clock gates down to the register and macro clock pins.
set clock_nets [dict create]
foreach port {clk_core clk_noc clk_scan} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net 1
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

# SIGNAL AND CLOCK WIRING
set on_reserved {}
set above_top 0
set clock_m7 {}
set m7_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {[$layer getRoutingLevel] > $top_level} {
      incr above_top
    }
    if {$layer ne $m7} {
      continue
    }
    incr m7_shapes
    if {[touches_reserved $x1 $x2]} {
      lappend on_reserved "[$net getName] at x = [format %.3f [expr {double($x1) / $dbu}]] um"
    }
    if {[dict exists $clock_nets $net]} {
      lappend clock_m7 [$net getName]
    }
  }
}
set clock_m7 [lsort -unique $clock_m7]
check reserved_free [expr {[llength $on_reserved] == 0}] \
  "$m7_shapes signal shapes on M7, [llength $on_reserved] on reserved tracks[expr {[llength $on_reserved] ? ", first [lindex $on_reserved 0]" : ""}]"
check top_layer [expr {$above_top == 0}] "$above_top signal shapes above M7"
check clock_m7 [expr {[llength $clock_m7] == 0}] \
  "[dict size $clock_nets] clock nets, [llength $clock_m7] on M7[expr {[llength $clock_m7] ? ", first [lindex $clock_m7 0]" : ""}]"

# CLOCK TRUNK
# The trunk runs from the root buffer to the tap buffer that drives the
# regional gates. Its wire runs north on M5, with M6 only for jogs.
source [file join [file dirname [info script]] clock_figures.tcl]
set trunk ""
foreach inst [$block getInsts] {
  if {[is_regional_gate $inst]} {
    set tap [[$inst findITerm CLK] getNet]
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set trunk [[[$iterm getInst] findITerm A] getNet]
      }
    }
    break
  }
}
set lengths [dict create]
foreach shape [wire_shapes $trunk] {
  lassign $shape layer x1 y1 x2 y2
  dict incr lengths [$layer getName] [expr {max($x2 - $x1, $y2 - $y1)}]
}
set summary [lmap {layer length} $lengths {format "%s %.1f um" $layer [expr {double($length) / $dbu}]}]
set m5 [expr {[dict exists $lengths M5] ? [dict get $lengths M5] : 0}]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
check trunk_layers [expr {$m5 == $longest && ![dict exists $lengths M7]}] "trunk [$trunk getName]: [join $summary {, }]"

if {$failures > 0} {
  puts "Route check: $failures failed"
  exit 1
}
puts "Route check: all passed"
