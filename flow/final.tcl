source [file join [file dirname [info script]] clock_figures.tcl]

# M7 RESERVATION IN THE FINAL DEF
# The stock final report deletes every routing obstruction before it
# writes the DEF. The reserved M7 tracks are blocked again, so that the
# DEF that sign-off reads still shows them closed to block wiring.
source [file join [file dirname [info script]] reservation.tcl]
write_def $::env(RESULTS_DIR)/6_final.def

# FIGURES FROM EXTRACTION
write_clock_figures $::env(REPORTS_DIR)/6_clock_tree.rpt
