# Functional mode of level tsa1333. Written by scripts/grade_sdc.py from
# constraints/func_source.sdc and the level's limits: edit those, not this.
# Times in ps, loads in fF.

set smp_period 750
set fab_period 1500
set ring_period 5000

source /opt/signoff/sdc.tcl

# Clock periods
# This is the one source of the functional-mode constraints of both speed
# grades. scripts/grade_sdc.py writes constraints/func_tsa.sdc and
# constraints/func_tsa1333.sdc from it, each setting smp_period, fab_period
# and ring_period (ps) from its level's limits ahead of this text. Every
# bound below that holds a path to one period follows the period of its
# own domain.
if {![info exists smp_period] || ![info exists fab_period] || ![info exists ring_period]} {
  error "func_source.sdc is read through a grade's generated SDC, which sets the three periods"
}

# Clocks
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 25 [get_clocks clk_smp]
set_clock_uncertainty -setup 50 [get_clocks {clk_fab clk_ring}]
set_clock_uncertainty -hold 10 [get_clocks {clk_smp clk_fab clk_ring}]

# Scan held off
# scan_en is low in functional mode, and the shift mode file holds it high.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have typical views only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]

# Sample input, against the clk_smp edge at the pin
set_input_delay -clock clk_smp -max 300 [get_ports {smp_data[*] smp_marker}]
set_input_delay -clock clk_smp -min 40 [get_ports {smp_data[*] smp_marker}]

# Trace output, against the mean clk_fab arrival
set fabric [at_mean_arrival clk_fab]
set_input_delay {*}$fabric -max 800 [get_ports trc_tready]
set_input_delay {*}$fabric -min 0 [get_ports trc_tready]
set_output_delay {*}$fabric -max 850 [get_ports {trc_tdata[*] trc_tvalid trc_tlast}]
set_output_delay {*}$fabric -min -60 [get_ports {trc_tdata[*] trc_tvalid trc_tlast}]

# Configuration ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 2200 [get_ports {ring_in_data[*] ring_in_first ring_in_valid ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_first ring_in_valid ring_out_ready}]
set_output_delay {*}$ring -max 2200 [get_ports {ring_out_data[*] ring_out_first ring_out_valid ring_in_ready}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_first ring_out_valid ring_in_ready}]

# Scan ports, idle in this mode
set sample [at_mean_arrival clk_smp]
set_input_delay {*}$sample -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$sample -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$sample -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$sample -min 0 [get_ports {scan_out[*]}]

# Reset inputs
# Each reset is asynchronous and enters its domain through a two-stage
# synchronizer, so only the delay to the first stage is bounded, to one period
# of that domain, and hold is not checked.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports rst_smp_n]
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]

# Ring and sample handshake
# clk_ring is asynchronous to clk_smp. The request and acknowledge toggles pass
# two-stage synchronizers, and the data beside them is held until the other
# side answers, so every path between the two clocks is bounded to one clk_smp
# period, which keeps the data ahead of the toggle, and hold is not checked.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
