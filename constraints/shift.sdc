# Scan shift mode. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Tester clock on all three clock ports
create_clock -name clk_scan -period 10000 [get_ports {clk_smp clk_fab clk_ring}]

set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# scan_en high, so every flop shifts
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have typical views only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]

# Every port from the tester
set tester [at_mean_arrival clk_scan]
set_input_delay {*}$tester -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 2500 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
