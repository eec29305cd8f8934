# Clock-pin slew sample, functional mode with no clock-path limit

source [file join [file dirname [info script]] clock_slew_clocks.sdc]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
