source flow/common.tcl
set handoff $env(HANDOFF_DIR)
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)

# Run-time copy of the mode's constraints without the neighbours' driving
# cell, which write_timing_model would otherwise count into every arc. The
# sessions of one mode share the copy, so each writes it under its own name
# and renames it into place.
set copies $handoff/model_sdc/$mode
file mkdir $copies
set mode_sdc constraints/$level.$mode.sdc
foreach sdc [list $mode_sdc constraints/fec_environment.sdc] {
    set channel [open $sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
    close $channel
    set copy $copies/[file tail $sdc]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file rename -force $copy.[pid] $copy
}
set env(FLOW_SDC) $copies/[file tail $mode_sdc]

# Routed top with its extracted parasitics
# The SPEF is read before the constraints, because the port delays take their
# reference register from the clock arrivals at the time the SDC is read.
read_libraries $corner
read_db $build/final.odb
read_spef $handoff/${level}_$corner.spef
set ::clock_tree_built 1
read_constraints

# read_constraints frees the test controls for the flow's repair commands.
# The view must hold them as the mode does.
set test_value [dict get {func 0 shift 1} $mode]
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# Reference registers of the port delays
# The chip's copy of the constraints counts its port delays from the clock
# pins, so it needs each reference register's clock arrival at this corner.
set resolved $handoff/model_sdc/${mode}_$corner.sdc
write_sdc -no_timestamp $resolved
set channel [open $resolved]
set references [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] -m(?:in|ax) -add_delay -reference_pin \[get_pins \{(\S+)\}\]} [read $channel]]
close $channel
set arrivals {}
foreach {match clock pin} $references {
    dict set arrivals $clock [list pin $pin \
        max [get_property [get_pins $pin] arrival_max_rise] min [get_property [get_pins $pin] arrival_min_rise]]
}
set channel [open $handoff/${level}_${mode}_$corner.arrivals w]
puts $channel $arrivals
close $channel
puts "reference arrivals: $arrivals"

# Raw model
# write_timing_model sets the derates and port delays aside, so every arc is
# nominal at this corner, and a clock-to-output arc holds the latest path only.
# scripts/correct_model.py turns it into the late and the early library.
report_checks -path_delay min_max -format end -group_path_count 1 -digits 3
file mkdir $handoff/raw
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $handoff/raw/${level}_${mode}_$corner.lib
