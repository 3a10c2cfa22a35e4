# CLOCK TRUNK
# clk_core leaves its test clock select through a root buffer at the south
# edge and runs north on the core's centre line to a tap just above the
# banks. The five regional gates and one buffer for the ungated flops sit
# together at the tap, and the tree builder then grows one tree from each.

# CLOCK LAYERS
# Clock nets above the register leaves keep to CLOCK_ROUTING_LAYERS, and
# clock wires are estimated on M5, whose resistance is well under the
# platform's blanket clock estimate.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_figures.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A cell is put on the site and row at or just above the given point.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# REGIONAL GATES
set gates {}
foreach inst [$block getInsts] {
  if {[is_regional_gate $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 5} {
  error "expected five regional clock gates, found [llength $gates]"
}
set root_net [[[lindex $gates 0] findITerm CLK] getNet]
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    error "clock gate [$gate getName] is not on the clk_core root"
  }
}

# TEST CLOCK SELECT
# The select is the root net's driver and must read the clk_core port.
set select [driver_of $root_net]
set reads_port 0
foreach iterm [$select getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [$block findBTerm clk_core] in [$net getBTerms]} {
    set reads_port 1
  }
}
if {!$reads_port} {
  error "the driver of the clk_core root, [$select getName], does not read clk_core"
}

# CELLS ON THE TRUNK
# The select and the gates take the clock cells' threshold and a stronger
# drive, because every clk_core sink sits behind them. The gate of the
# largest region, whose tree is the deepest and sets the insertion delay,
# gets the strongest gate cell.
set clock_vt_select [regsub {_[A-Z]+$} [[$select getMaster] getName] "_$::env(CLOCK_CELL_VT)"]
replace_cell [get_cells [$select getName]] [get_lib_cells */$clock_vt_select]
set largest [lindex [lsort -integer -decreasing -index 1 \
  [lmap gate $gates {list $gate [llength [[[$gate findITerm GCLK] getNet] getITerms]]}]] 0 0]
foreach gate $gates {
  set cell [expr {$gate eq $largest ? $::env(CLOCK_LARGE_GATE_CELL) : $::env(CLOCK_GATE_CELL)}]
  replace_cell [get_cells [$gate getName]] [get_lib_cells */$cell]
}

# PLACES
# The tap stands in the second row above the banks on the centre line,
# and the root buffer in the second row of the core under it.
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set centre_x [expr {[$core xMin] + [$core dx] / 2}]
set tap_y [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bank_top && [$box xMin] < $centre_x && [$box xMax] > $centre_x} {
    set tap_y [expr {min($tap_y, [$box yMin] + $row_height)}]
  }
}
set root_y [expr {[$core yMin] + $row_height}]

# The select stands beside the clock pins at the south edge, so that the
# port wire is a few microns long whatever the placer chose.
place_at $select [expr {$centre_x - round(3.0 * $dbu)}] $root_y

# ROOT BUFFER
set root_buffer [insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
  -location [list [microns $centre_x] [microns $root_y]] -buffer_name clk_core_root -net_name clk_core_select]
set root_buffer [$block findInst [get_full_name $root_buffer]]
set root_net [[$root_buffer findITerm A] getNet]
set trunk [[$root_buffer findITerm Y] getNet]
if {[driver_of $root_net] ne $select} {
  error "the root buffer does not follow the test clock select"
}

# UNGATED BRANCH
# Every clk_core sink that is not a regional gate moves behind one buffer at
# the tap, so that the tree builder balances it as a branch of its own.
set ungated_pins {}
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ni $gates} {
    lappend ungated_pins [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
  }
}
set branch_buffer [insert_buffer -load_pins $ungated_pins -buffer_cell $::env(CLOCK_BRANCH_BUFFER) \
  -location [list [microns $centre_x] [microns $tap_y]] -buffer_name clk_core_ungated_buffer -net_name clk_core_ungated]
set branch_buffer [$block findInst [get_full_name $branch_buffer]]
set branch [[$branch_buffer findITerm Y] getNet]
puts "Clock trunk: [llength $ungated_pins] ungated sinks behind [$branch_buffer getName]"

# TAP BUFFER
# The trunk ends in a buffer at the tap, which drives the gates and the
# branch buffer over a few microns. The trunk itself then reaches no
# register clock pin, so the router keeps it to the clock layers.
set tap_buffer [insert_buffer -net [get_nets [$trunk getName]] -buffer_cell $::env(CLOCK_TAP_BUFFER) \
  -location [list [microns $centre_x] [microns [expr {$tap_y - $row_height}]]] -buffer_name clk_core_tap -net_name clk_core_trunk]
set tap_buffer [$block findInst [get_full_name $tap_buffer]]
set trunk [[$tap_buffer findITerm A] getNet]
if {[driver_of $trunk] ne $root_buffer} {
  error "the tap buffer does not follow the root buffer"
}

# GATES AT THE TAP
# The gates stand in one row with the branch buffer in the middle, so that
# their clock pins are within a few microns of each other.
set pitch [expr {round(2.0 * $dbu)}]
set slots [list -2 -1 1 2 3]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] slot $slots {
  place_at $gate [expr {$centre_x + $slot * $pitch}] $tap_y
}

# ENABLE FLOPS
# Each gate's enable flop and the cells between it and ENA are moved one row
# above the tap, beside their own clock gate.
proc enable_cone {net depth} {
  set cone {}
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth > 3} {
    return {}
  }
  lappend cone $driver
  if {[$driver findITerm CLK] ne "NULL"} {
    return $cone
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] < 8} {
      set cone [concat $cone [enable_cone [$iterm getNet] [expr {$depth + 1}]]]
    }
  }
  return $cone
}
set moved 0
foreach gate $gates {
  lassign [$gate getLocation] x y
  set offset 0
  foreach inst [enable_cone [[$gate findITerm ENA] getNet] 0] {
    if {![$inst isFixed]} {
      place_at $inst [expr {$x + $offset}] [expr {$y + $row_height}]
      puts "  [$inst getName] ([[$inst getMaster] getName]) beside [$gate getName]"
      incr offset [[$inst getMaster] getWidth]
      incr moved
    }
  }
}
puts "Clock trunk: $moved enable cells moved beside their gates"

# REGISTER GROUP GATES
# A gate that synthesis inferred drives its group's flops directly, and
# placement spreads the flops by their data. Each such gate moves to the
# middle of its flops, which halves its longest wire and keeps the clock
# slew at the flops within the kit's limit.
set centred 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [string match *u_icg [$inst getName]]} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  if {$loads > 0} {
    place_at $inst [expr {$x / $loads}] [expr {$y / $loads}]
    incr centred
  }
}
puts "Clock trunk: $centred register group gates moved to the middle of their flops"

# MACRO CLOCK PINS
# The SRAM clock pins, or the clock pins of the gates in front of them, are
# taken off their gated nets while the tree is built and are joined to the
# register tree afterwards. Left on, they would get a macro tree of their
# own and run ahead of the flops, or sit a gate delay behind them.
set gated_nets [lmap gate $gates {[$gate findITerm GCLK] getNet}]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$net in $gated_nets} {
      lappend ::macro_clock_pins [list $iterm $net]
      $iterm disconnect
      continue
    }
    set macro_gate [driver_of $net]
    if {$macro_gate ne "NULL" && [$macro_gate findITerm GCLK] ne "NULL"} {
      set gate_clock [$macro_gate findITerm CLK]
      if {[$gate_clock getNet] in $gated_nets} {
        lappend ::macro_clock_pins [list $gate_clock [$gate_clock getNet]]
        $gate_clock disconnect
      }
    }
  }
}
puts "Clock trunk: [llength $::macro_clock_pins] macro clock pins held back"

# KEEP THE TRUNK
# The trunk is routed wide on M5, with M6 jogs at the width above the
# minimum, so that its 84 um cost about 20 ps at SS. Twice the minimum
# spacing on M7 fits on no block track, since each lies next to a reserved
# one, so the detailed router cannot take the trunk up to M7 either. The
# short net from the tap buffer to the gates keeps its place too.
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16} -spacing {M5 0.072 M6 0.064 M7 0.064}
assign_ndr -ndr clock_trunk -net [$trunk getName]
foreach inst [concat [list $select $root_buffer $tap_buffer $branch_buffer] $gates] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [list $root_net $trunk [[$tap_buffer findITerm Y] getNet]] {
  set_dont_touch [get_nets [$net getName]]
}

# TREE BUILDER
# The tree builder gets the five gated nets, the ungated branch and the
# clk_noc root as its roots, so the trunk above them is kept as placed.
# The clk_noc select takes the clock cells' threshold like the clk_core
# one, since in shift mode clk_scan reaches both trees through them.
set ::clock_tree_roots [list [$branch getName]]
foreach gate $gates {
  lappend ::clock_tree_roots [[[$gate findITerm GCLK] getNet] getName]
}
set noc_root [[$block findBTerm clk_noc] getNet]
while {[llength [lsort -unique [lmap iterm [$noc_root getITerms] {$iterm getInst}]]] == 1} {
  set noc_select [[lindex [$noc_root getITerms] 0] getInst]
  set noc_root [[$noc_select findITerm Y] getNet]
}
replace_cell [get_cells [$noc_select getName]] \
  [get_lib_cells */[regsub {_[A-Z]+$} [[$noc_select getMaster] getName] "_$::env(CLOCK_CELL_VT)"]]
place_at $noc_select [expr {$centre_x - round(6.0 * $dbu)}] $root_y
set ::clock_noc_root [$noc_root getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $::clock_tree_roots [list $::clock_noc_root]]}"
