source flow/common.tcl
source flow/antenna_figures.tcl

# Run-time copy of the constraints without the neighbours' driving cell,
# which write_timing_model would otherwise count into every arc of the view.
# The corners' sessions share it, so each writes its own and renames it.
set views $build/views
file mkdir $views
set sdc_folder [file dirname $env(FLOW_SDC)]
foreach sdc [list $env(FLOW_SDC) $sdc_folder/fec_environment.sdc] {
    set channel [open $sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
    close $channel
    set copy $views/[file tail $sdc]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file rename -force $copy.[pid] $copy
}
set env(FLOW_SDC) $views/[file tail $env(FLOW_SDC)]

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
# The routed lane with its extracted parasitics. The test controls stay free
# (read_constraints), so the view holds the arcs of both modes.
set corner $env(FLOW_CORNER)
set ::clock_tree_built 1
open_checkpoint final $corner
read_spef $build/extract/${level}_$corner.spef

# Raw view, with nominal arcs and the latest clock-to-output path only.
# scripts/correct_model.py turns it into the view that the top reads.
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_${corner}_raw.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    antenna_figures $build/$level.lef
}
