source flow/common.tcl

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output
set corner $env(FLOW_CORNER)
set source 3_place
open_checkpoint $source $corner
estimate_parasitics -placement

# Neither the source latency nor the driving cell on the clock port may enter
# the arcs of the view
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set_drive 0 [get_ports [get_full_name $port]]
    }
}
set view $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Before clock tree synthesis the lane's clock is one unbuffered net, and the
# view would give its 16 ns of wire delay to the top as the lane's clock tree
# path. The view is written with ideal clocks and those arcs are dropped, so
# that the top meets an ideal lane clock as well.
if {[string match 3_* $source]} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set tree_arc {\n *timing\(\) \{[^{}]*timing_type : (min|max)_clock_tree_path;[^{}]*(\{[^{}]*\}[^{}]*)*\}}
    set dropped [regsub -all $tree_arc $text "" text]
    if {$dropped != 2} {
        error "expected two clock tree arcs in $view, found $dropped"
    }
    set channel [open $view w]
    puts -nonewline $channel $text
    close $channel
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
