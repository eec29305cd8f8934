# Clocks of the clock-pin slew sample

create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name test_clock -period 50.0 [get_ports test_clock]
# The test clock mux passes one of the two in each mode
set_clock_groups -physically_exclusive -group clk -group test_clock
set_propagated_clock [all_clocks]

set_input_delay -clock clk 1.0 [get_ports {enable rst_n data_in}]
set_output_delay -clock clk 1.0 [all_outputs]
