# MACRO QUERIES
# Macros are found by master, and told apart by the indices in their
# hierarchical names: the first is the bank or the parking memory, the
# second the macro inside the bank.
proc name_indices {inst} {
  return [regexp -all -inline {\d+} [string map {\\ {}} [$inst getName]]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank_macros [dict create]
set park_macros [dict create]
foreach inst [$block getInsts] {
  set indices [name_indices $inst]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      dict set bank_macros [lindex $indices 0] [lindex $indices 1] $inst
    }
    fakeregfile_128x64 {
      dict set park_macros [lindex $indices 0] $inst
    }
  }
}
if {[lsort [dict keys $bank_macros]] ne {0 1 2 3}} {
  error "expected banks 0 to 3, found [dict keys $bank_macros]"
}
dict for {bank pair} $bank_macros {
  if {[lsort [dict keys $pair]] ne {0 1}} {
    error "bank $bank does not hold macros 0 and 1"
  }
}
if {[lsort [dict keys $park_macros]] ne {0 1}} {
  error "expected parking memories 0 and 1, found [dict keys $park_macros]"
}

# SIZES
# Every macro's origin is put on the site grid. The bank channel is
# rounded up to it.
proc site_ceil {length site_width} {
  return [expr {($length + $site_width - 1) / $site_width * $site_width}]
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set ram_width [[[dict get $bank_macros 0 0] getMaster] getWidth]
set ram_height [[[dict get $bank_macros 0 0] getMaster] getHeight]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set east_offset [site_ceil [expr {$ram_width + $channel}] $site_width]
set bank_width [expr {$east_offset + $ram_width}]
set bank_step [site_ceil [expr {$bank_width + 2 * $halo}] $site_width]

# Banks 0 and 1, and banks 2 and 3, stand back to back with the two halos
# between them. Of the rest of the core width the clock corridor between
# banks 1 and 2 takes half and the two ends a quarter each.
set spare [expr {[$core dx] - 2 * $bank_step - 2 * $bank_width}]
set end_gap [expr {$spare / 4 / $site_width * $site_width}]
set third [expr {[$core xMax] - $end_gap - $bank_step - $bank_width}]
set third [expr {[$core xMin] + ($third - [$core xMin]) / $site_width * $site_width}]
set bank_x [list [expr {[$core xMin] + $end_gap}] [expr {[$core xMin] + $end_gap + $bank_step}] \
  $third [expr {$third + $bank_step}]]
puts [format "Banks: channel %.3f um, corridor %.3f um, end gaps %.3f um" \
  [expr {double($east_offset - $ram_width) / $dbu}] \
  [expr {double($third - [lindex $bank_x 1] - $bank_width) / $dbu}] [expr {double($end_gap) / $dbu}]]

# BANKS
# Macro 0 is mirrored so that its pin edge, the west edge in R0, faces the
# channel. Both stand on the core's south edge, which is on the M4 tracks.
foreach bank {0 1 2 3} {
  set x [lindex $bank_x $bank]
  set y [expr {double([$core yMin]) / $dbu}]
  place_macro -macro_name [[dict get $bank_macros $bank 0] getName] -orientation MY \
    -location [list [expr {double($x) / $dbu}] $y]
  place_macro -macro_name [[dict get $bank_macros $bank 1] getName] -orientation R0 \
    -location [list [expr {double($x + $east_offset) / $dbu}] $y]
}

# PARKING QUEUE
# The two register files face each other across a channel of the same width
# at the west end of the middle band, next to the ingress FIFO. Their height
# is put on the M4 track pitch so that their pins are on tracks.
set file_master [[dict get $park_macros 0] getMaster]
set file_width [$file_master getWidth]
set file_height [$file_master getHeight]
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set band_bottom [expr {[$core yMin] + $ram_height + 2 * $halo}]
set band_top [expr {[$core yMax] - round($::env(LANE_BAND) * $dbu)}]
set file_y [expr {($band_bottom + $band_top - $file_height) / 2 / $track_pitch * $track_pitch}]
set file_x [lindex $bank_x 0]
place_macro -macro_name [[dict get $park_macros 0] getName] -orientation MY \
  -location [list [expr {double($file_x) / $dbu}] [expr {double($file_y) / $dbu}]]
place_macro -macro_name [[dict get $park_macros 1] getName] -orientation R0 \
  -location [list [expr {double($file_x + [site_ceil [expr {$file_width + $channel}] $site_width]) / $dbu}] \
    [expr {double($file_y) / $dbu}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
