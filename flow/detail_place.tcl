source [file join [file dirname [info script]] clock_figures.tcl]

# FIGURES AFTER DETAILED PLACEMENT
write_clock_figures $::env(REPORTS_DIR)/3_5_figures.rpt 0
