# CLOCK
create_clock -name test_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds scan_en high: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# SCAN PORTS
# A quarter of the 40 ns period (10 ns) is left outside the block, for the pads and the tester's
# skew at chip level. The rest covers a chain end that lies far from the south edge.
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# STREAM PORTS
# The stream ports carry no checked traffic in shift mode and keep the same quarter-period
# budget, so that every port is constrained.
set stream_inputs [get_ports -filter "direction == input" {in_* out_*}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]
set_input_delay {*}$outside -max 10.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 10.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# RESET
# rst_n is asynchronous to clk and enters the two-flop synchronizer in u_reset_sync. The bound
# keeps the synchronizer next to its pin; a hold check has no meaning for an asynchronous input.
# The input delay only starts the paths that the bound then times.
set_input_delay 0.0 -clock test_clk [get_ports rst_n]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
