source [file join [file dirname [info script]] clock_domain.tcl]

# SCAN FLOPS BY DOMAIN
# The split of chains between clocks is fixed in the settings, because the
# constraints time each chain's ports against the chain's own clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [dict create {*}$::env(SCAN_CHAIN_SPLIT)]
if {[tcl::mathop::+ {*}[dict values $chain_count]] != $::env(SCAN_CHAINS)} {
  error "SCAN_CHAIN_SPLIT does not add up to $::env(SCAN_CHAINS) chains"
}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clocks {}
  foreach root [clock_roots [[$inst findITerm CLK] getNet]] {
    if {[dict exists $chain_count $root]} {
      lappend clocks $root
    }
  }
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked from '$clocks', not one of [dict keys $chain_count]"
  }
  dict lappend domains [lindex $clocks 0] $inst
}

# ORDER BY LOCATION
# Flops are walked in columns of one strap pitch, up one column and down
# the next, and the walk is cut into chains of equal length. Tcl's lsort is
# stable, so the second sort keeps the order within a column.
set column_width [expr {round(5.4 * $dbu)}]
set chains {}
dict for {clock count} $chain_count {
  if {![dict exists $domains $clock]} {
    error "no scan flops in the $clock domain"
  }
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $x $inst]
  }
  set walk [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set total [llength $walk]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set chain {}
    foreach entry [lrange $walk $first $last] {
      lappend chain [lindex $entry 3]
    }
    lappend chains [list $clock $chain]
  }
}

# STITCH
# SDFH has only QN, so every flop inverts the shifted data.
proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  return $bterm
}

set index 0
foreach entry $chains {
  lassign $entry clock chain
  set scan_in [scan_port $block "$::env(SCAN_IN)\[$index\]"]
  set scan_out [scan_port $block "$::env(SCAN_OUT)\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, and the tie cell is removed once it drives nothing.
  set tie_net [$scan_out getNet]
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "Scan chain %2d: %s, %d flops" $index $clock [llength $chain]]
  incr index
}

source [file join [file dirname [info script]] scan_enable.tcl]
