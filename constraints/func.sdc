# CLOCK
# Stepping B runs the core clock at 7.13 ns; nothing else differs between the revisions.
set core_period 7.40
if { [info exists ::env(LECCO_REVISION)] && $::env(LECCO_REVISION) eq "b" } {
  set core_period 7.13
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan_en low: every scan flop takes its functional input and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# STREAM PORTS
set stream_inputs [get_ports -filter "direction == input" {in_* out_*}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]
set_input_delay {*}$outside -max 2.8 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.9 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# SCAN PORTS
# The scan flops also capture functional data, so their ports keep the shift mode's share of
# the period (a quarter) against the core clock.
set_input_delay {*}$outside -max 1.85 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.85 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous to clk and enters the two-flop synchronizer in u_reset_sync. The bound
# keeps the synchronizer next to its pin; a hold check has no meaning for an asynchronous input.
# The input delay only starts the paths that the bound then times.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
