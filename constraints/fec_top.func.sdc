# Burst decoder top, functional mode

# Core clock
create_clock -name clk -period 9.765625 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Test controls
# Both are held low outside test, so every scan flop takes its data input, every clock gate follows its functional enable and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fec_environment.sdc]
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Demodulator interface
set_input_delay {*}$core_clock -max 4.4 [get_ports {dmd_valid dmd_data*}]
set_input_delay {*}$core_clock -min 0.2 [get_ports {dmd_valid dmd_data*}]
set_output_delay {*}$core_clock -max 4.9 [get_ports dmd_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports dmd_ready]

# MAC interface
set mac_outputs [get_ports mac_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 4.4 [get_ports mac_ready]
set_input_delay {*}$core_clock -min 0.2 [get_ports mac_ready]
set_output_delay {*}$core_clock -max 4.9 $mac_outputs
set_output_delay {*}$core_clock -min 0.0 $mac_outputs

# Register ring
set ring_inputs [get_ports {ring_si ring_shift ring_update}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.2 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_so]

# Scan pins, chains 0 to 7 on clk and chain 8 on ring_clk
# Nothing samples them in functional mode. They take the north buses' budgets so that no port is left unconstrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 4.4 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.2 $core_scan_inputs
set_output_delay {*}$core_clock -max 4.9 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.2 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets take a zero delay from their own clocks, only so that check_setup sees an input delay. The bound below times them.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Asynchronous resets
# rst_n and ring_rst_n assert at once and release through two-flop synchronizers, so only the wire to each synchronizer is bounded, to one core period.
set_max_delay -ignore_clock_latency 9.765625 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring handshake between clk and ring_clk
# Request and acknowledge cross through two-flop synchronizers, and the held command and response are sampled only after their qualifier has been synchronized. One core period bounds the data against the qualifier, and hold does not apply between unrelated clocks.
set_max_delay -ignore_clock_latency 9.765625 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 9.765625 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
