# Decode lane, scan shift

# Core clock at the tester's shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# The tester holds both high for the whole shift, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fec_environment.sdc]
set core_clock [at_mean_arrival clk]

# Dispatch interface
set dispatch_inputs [get_ports dsp_* -filter "direction == input"]
set_input_delay {*}$core_clock -max 3.0 $dispatch_inputs
set_input_delay {*}$core_clock -min 0.1 $dispatch_inputs
set_output_delay {*}$core_clock -max 3.0 [get_ports dsp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports dsp_ready]

# Collect interface
set collect_outputs [get_ports col_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 3.0 [get_ports col_ready]
set_input_delay {*}$core_clock -min 0.1 [get_ports col_ready]
set_output_delay {*}$core_clock -max 3.0 $collect_outputs
set_output_delay {*}$core_clock -min 0.0 $collect_outputs

# Scan chains
set_input_delay {*}$core_clock -max 20.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.2 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 20.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Core reset
# The reset takes a zero delay from clk, only so that check_setup sees an input delay. The bound below times it.
set_input_delay 0.0 -clock clk [get_ports rst_n]

# With test_mode high the top passes its rst_n pin straight through, so the reset is asynchronous here. It is bounded to one core period, and its release is held still by the tester.
set_max_delay -ignore_clock_latency 9.765625 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
