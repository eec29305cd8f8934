source flow/common.tcl
open_checkpoint 2_pdn

# Constraint coverage
tee -variable problems -quiet {check_setup -verbose}
set channel [open $reports/check_setup.txt w]
puts -nonewline $channel $problems
close $channel
if {$place(clean_setup) && [string trim $problems] ne ""} {
    error "check_setup: [lindex [split [string trim $problems] \n] 0]"
}

buffer_ports -inputs -outputs

set placement_args [list -density $place(density) -pad_left 1 -pad_right 1]
if {$place(timing_driven)} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

estimate_parasitics -placement
report_stage gpl
save_checkpoint 3_gpl
