# Clock-pin slew sample, functional mode with a limit under the inverted branch's slew at the slow corner

source [file join [file dirname [info script]] clock_slew_clocks.sdc]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_max_transition -clock_path 0.09 [all_clocks]
