# LANE BANDS
# Each lane's port registers are held to a band LANE_BAND um deep under the
# lane's eighth of the north edge, where its pins will be placed. Other
# cells may share the band.

# An input's registers are found through up to two levels of logic (a
# buffer, an enable select), an output's through buffers alone.
proc port_registers {net direction} {
  set registers {}
  set nets [list $net]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend registers $inst
          continue
        }
        set inputs {}
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          } elseif {[$pin isOutputSignal]} {
            lappend outputs $pin
          }
        }
        if {$direction eq "INPUT"} {
          foreach pin $outputs {
            lappend next [$pin getNet]
          }
        } elseif {[llength $inputs] == 1} {
          lappend next [[lindex $inputs 0] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $registers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(lane_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}

set band_bottom [expr {[$core yMax] - round($::env(LANE_BAND) * $dbu)}]
for {set lane 0} {$lane < 8} {incr lane} {
  set region [odb::dbRegion_create $block "lane_band_$lane"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {max([$core xMin], [$die xMin] + [$die dx] * $lane / 8)}] $band_bottom \
    [expr {min([$core xMax], [$die xMin] + [$die dx] * ($lane + 1) / 8)}] [$core yMax]
  set group($lane) [odb::dbGroup_create $region "lane_band_$lane"]
}

set held 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(lane_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    continue
  }
  set lane [expr {$bit / ([dict get $bus_width $bus] / 8)}]
  foreach register [port_registers [$bterm getNet] [$bterm getIoType]] {
    if {[$register getGroup] eq "NULL"} {
      $group($lane) addInst $register
      incr held
    }
  }
}
puts "Lane bands: $held port registers held"
