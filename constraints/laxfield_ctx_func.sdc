# CASE ANALYSIS
# Functional mode holds the test clock selects on clk_core and clk_noc, and
# the scan flops and clock gates on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] laxfield_ctx.sdc]
