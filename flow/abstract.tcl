source flow/common.tcl

# Run-time copy of the constraints without the neighbours' driving cell,
# which write_timing_model would otherwise count into every arc of the view
set views $build/views
file mkdir $views
set sdc_folder [file dirname $env(FLOW_SDC)]
foreach sdc [list $env(FLOW_SDC) $sdc_folder/fec_environment.sdc] {
    set channel [open $sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
    close $channel
    set channel [open $views/[file tail $sdc] w]
    puts -nonewline $channel [join $lines \n]
    close $channel
}
set env(FLOW_SDC) $views/[file tail $env(FLOW_SDC)]

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
set corner $env(FLOW_CORNER)
set ::clock_tree_built 1
open_checkpoint final $corner
estimate_parasitics -placement

set view $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
