source [file join [file dirname [info script]] clock_figures.tcl]

# FIGURES AT GLOBAL ROUTE
estimate_parasitics -global_routing
if {[info exists ::env(VT_RECOVERY_SLACK)]} {
  source [file join [file dirname [info script]] vt_recovery.tcl]
  estimate_parasitics -global_routing
}
write_clock_figures $::env(REPORTS_DIR)/5_1_clock_tree.rpt

# READY FOR DETAILED ROUTE
# Detailed routing is worth its time only without overflow, with clk_core
# setup within 30 ps at the slow corner and hold met at the fast corner.
# The congestion report holds the gcell edges whose usage exceeds the
# capacity left after the layer adjustment. That capacity is rounded down,
# so an edge counts as overflow only when its usage exceeds the largest
# track count that rounds down to it.
set adjusted 0
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set file [open $::global_route_congestion_report]
  foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
    incr adjusted
    set tracks [expr {int(ceil(($capacity + 1) / (1.0 - $::env(ROUTING_LAYER_ADJUSTMENT)))) - 1}]
    if {$usage > $tracks} {
      incr overflow
    }
  }
  close $file
}
lassign [clock_slack clk_core slow max] setup
lassign [clock_slack clk_core fast min] hold
lassign [clock_slack clk_noc fast min] noc_hold
set ready [expr {$overflow == 0 && $setup > -30 && $hold >= 0 && $noc_hold >= 0}]
set gate [open $::env(REPORTS_DIR)/5_1_route_gate.txt w]
puts $gate "edges over the adjusted capacity $adjusted"
puts $gate "edges over the full capacity $overflow"
puts $gate "clk_core setup slow $setup ps"
puts $gate "clk_core hold fast $hold ps"
puts $gate "clk_noc hold fast $noc_hold ps"
puts $gate "ready $ready"
close $gate
