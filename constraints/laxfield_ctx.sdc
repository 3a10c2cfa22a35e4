# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_noc -period 1250 [get_ports clk_noc]
set_clock_uncertainty -setup 25 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# LANE PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set lane_inputs [get_ports {lane_restore_ready[*] lane_save_valid[*] lane_save_data[*]}]
set_input_delay {*}$core_outside -max 380 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

set lane_outputs [get_ports {lane_restore_valid[*] lane_restore_data[*] lane_save_ready[*]}]
set_output_delay {*}$core_outside -max 400 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# NOC PORTS
set noc_outside [at_mean_arrival clk_noc]

set noc_inputs [get_ports {noc_desc_valid noc_desc_data[*] noc_cpl_ready}]
set_input_delay {*}$noc_outside -max 600 $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs

set noc_outputs [get_ports {noc_desc_ready noc_cpl_valid noc_cpl_data[*]}]
set_output_delay {*}$noc_outside -max 650 $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs

# SCAN PORTS
# Chains 0 to 13 run through the clk_core flops and chains 14 and 15 through
# the clk_noc flops. The chain ends carry no data in functional mode, so they
# get a short outside delay against their own clock.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core_outside -max 200 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs

set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core_outside -max 200 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs

set scan_noc_inputs [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$noc_outside -max 200 $scan_noc_inputs
set_input_delay {*}$noc_outside -min 0 $scan_noc_inputs

set scan_noc_outputs [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$noc_outside -max 200 $scan_noc_outputs
set_output_delay {*}$noc_outside -min 0 $scan_noc_outputs

# TEST CONTROLS
# scan_en is timed against clk_core so that the flow builds and repairs its
# tree. Both sign-off modes hold it by case analysis.
set_input_delay {*}$core_outside -max 200 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# RESETS
# Each reset is asynchronous and reaches only the first stage of its own
# synchronizer. The input delay only gives the timer a clocked start, so that
# the synchronizer counts as constrained. The maximum delay replaces its setup
# check and bounds the wire to one period of the domain, and the hold check,
# which has no meaning for an asynchronous input, is dropped.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay {*}$noc_outside 0 [get_ports rst_noc_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_noc_n]
set_false_path -hold -from [get_ports rst_noc_n]

# CROSSINGS
# clk_core and clk_noc are asynchronous. Every path between them ends at a
# synchronizer first stage or a FIFO read register that a synchronized
# pointer enables, so bound it to 1000 ps and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
