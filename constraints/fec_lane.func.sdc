# Decode lane, functional mode

# Core clock
create_clock -name clk -period 9.765625 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Both are held low outside test, so every scan flop takes its data input and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Core reset
# The top releases rst_n from its own synchronizer on clk, so recovery and removal are timed here as for any registered input.
set_input_delay {*}$core_clock -max 5.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.1 [get_ports rst_n]

# Scan pins
# They are quiet in functional mode and take the dispatch budget so that no port is left unconstrained.
set_input_delay {*}$core_clock -max 3.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.1 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
