# Clock-pin slew sample, shift mode on the test clock

source [file join [file dirname [info script]] clock_slew_clocks.sdc]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_max_transition -clock_path 0.5 [all_clocks]
