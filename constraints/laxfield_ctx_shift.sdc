# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# CASE ANALYSIS
# Shift mode passes clk_scan to both domains through the test clock selects,
# holds every clock gate open and selects the scan input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# TESTER PORTS
# Every data port gets 4 ns outside (40% of the shift cycle), the functional
# ports too, so that none is left unconstrained in this mode.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

set tester_inputs [get_ports {scan_in[*] lane_restore_ready[*] lane_save_valid[*] lane_save_data[*] noc_desc_valid noc_desc_data[*] noc_cpl_ready}]
set_input_delay {*}$scan_outside -max 4000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs

set tester_outputs [all_outputs]
set_output_delay {*}$scan_outside -max 4000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# RESETS
# Each reset is asynchronous and reaches only the first stage of its own
# synchronizer. The input delay only gives the timer a clocked start, so that
# the synchronizer counts as constrained. The maximum delay replaces its setup
# check and bounds the wire to one functional period of the domain, and the
# hold check, which has no meaning for an asynchronous input, is dropped.
set_input_delay {*}$scan_outside 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay {*}$scan_outside 0 [get_ports rst_noc_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_noc_n]
set_false_path -hold -from [get_ports rst_noc_n]
