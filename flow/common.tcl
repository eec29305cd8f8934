# Set-up shared by the OpenROAD stages

set level $env(FLOW_LEVEL)
set build build/$level
set reports $build/reports
file mkdir $reports

source build/kit/kit.tcl
source flow/$level.settings.tcl
set_thread_count $env(NUM_THREADS)

# Hardened lane views for the top
set lane_lef build/fec_lane/fec_lane.lef
set lane_lib(slow) build/fec_lane/fec_lane_slow.lib
set lane_lib(typ) build/fec_lane/fec_lane_typ.lib
set lane_lib(fast) build/fec_lane/fec_lane_fast.lib

proc read_lefs {} {
    global kit level lane_lef
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $kit(memory_lef) {
        read_lef $lef
    }
    if {$level eq "fec_top"} {
        read_lef $lane_lef
    }
}

proc read_libraries {corners} {
    global kit level lane_lib
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libraries [list $kit(cell_lib,$corner) {*}$kit(memory_lib,$corner)]
        if {$level eq "fec_top"} {
            lappend libraries $lane_lib($corner)
        }
        foreach library $libraries {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $library
            } else {
                read_liberty $library
            }
        }
    }
}

# Wire parasitics for each loaded corner
# Each layer's resistance and capacitance come from a fit of sign-off's
# extraction (maximum RC at slow, minimum at fast) against the routed wires
# of both levels (flow/layer_rc.tcl). The platform's own values read long
# Metal5 nets at half of what sign-off extracts, and its cuts at a tenth.
source flow/layer_rc.tcl

proc set_parasitics {{corners slow}} {
    global layer_rc via_rc level route
    foreach corner $corners {
        set which [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        dict for {layer values} $layer_rc($level,$corner) {
            set_layer_rc {*}$which -layer $layer -resistance [dict get $values res] \
                -capacitance [dict get $values cap]
        }
        dict for {via values} $via_rc($level,$corner) {
            set_layer_rc {*}$which -via $via -resistance [dict get $values res]
        }
        set_wire_rc {*}$which -signal -layers $route(wire_rc_signal)
        set_wire_rc {*}$which -clock -layers $route(wire_rc_clock)
    }
}

# Hold delay at the memory inputs
# A memory input short of hold gets one delay cell at the pin, where its setup
# slack covers the cell. Left to repair_timing -hold, the delay goes to the
# first driver on the path with enough estimated setup slack, and in r08 that
# was the input stage's byte count, which also feeds the write enable.
proc delay_memory_inputs {prefix} {
    global cts
    set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set added 0
    foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
        set hold [get_property $pin slack_min]
        if {![string is double -strict $hold] || $hold >= $cts(memory_hold_slack)
            || [get_property $pin slack_max] < $cts(memory_setup_slack)} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $cts(memory_delay_cell) -load_pins $pin \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        incr added
    }
    puts "delay cells at memory inputs: $added"
}

# A constraint that matches nothing stops the stage
proc read_constraints {} {
    global env
    tee -variable messages "read_sdc $env(FLOW_SDC)"
    if {[regexp -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $messages line]} {
        error "$env(FLOW_SDC) names an object that does not exist: $line"
    }

    # The test controls are left free in the flow, because the repair commands
    # skip a net held constant, which left scan_en unbuffered on 4,000 pins,
    # and so that the shift paths get hold repair. A zero input delay on clk
    # keeps their endpoints constrained. Sign-off's modes hold them by case
    # analysis.
    set test_controls [get_ports {scan_en test_mode}]
    unset_case_analysis $test_controls
    set_input_delay 0.0 -clock clk $test_controls
}

proc open_netlist {} {
    global build env kit synth
    read_lefs
    read_libraries slow
    read_verilog $build/1_synth.v
    link_design $synth(top)
    read_constraints
    set_parasitics
    set_dont_use $kit(dont_use)
    set_repair_dont_use
}

proc open_checkpoint {name {corners slow}} {
    global build env kit route
    read_libraries $corners
    read_db $build/$name.odb
    read_constraints
    set_parasitics $corners
    set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
    set_dont_use $kit(dont_use)
    set_repair_dont_use
}

# Cells that a level keeps out of the repair commands' choice (buffering,
# sizing), beside the kit's own list
proc set_repair_dont_use {} {
    global place
    if {[info exists place(repair_dont_use)]} {
        set_dont_use $place(repair_dont_use)
    }
}

proc save_checkpoint {name} {
    global build
    write_db $build/$name.odb
}

proc make_kit_tracks {} {
    global kit
    foreach track $kit(tracks) {
        lassign $track layer direction offset pitch
        set tracks($layer,$direction) [list $offset $pitch]
    }
    foreach layer [lsort -unique [lmap track $kit(tracks) {lindex $track 0}]] {
        lassign $tracks($layer,X) x_offset x_pitch
        lassign $tracks($layer,Y) y_offset y_pitch
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

# Port bits in the order of the groups: a group is a prefix or a list of names
proc ordered_ports {groups} {
    set ordered {}
    foreach group $groups {
        set names {}
        foreach pattern $group {
            # A bus pattern such as clk[*] crashes get_ports, so bits are matched here
            foreach port [get_ports -quiet ${pattern}*] {
                set name [get_full_name $port]
                regexp {^[^\[]*} $name base
                if {[string index $pattern end] eq "_" || $base eq $pattern} {
                    lappend names $name
                }
            }
        }
        set keyed [lmap name [lsort -unique $names] {
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
                list $base $bit $name
            } else {
                list $name -1 $name
            }
        }]
        foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Pins spread evenly along one die edge, each on a track of its layer
proc place_edge_pins {names layer edge from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / 1000.0}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
    set start [expr {($from + $to - $step * ($count - 1)) / 2.0}]
    set start [expr {ceil($start / $pitch) * $pitch}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        # The location is the pin's centre, half a pin length inside the edge
        switch $edge {
            north {set location [list $along [expr {[$die yMax] / 1000.0 - 0.5}]]; set size {0.24 1.0}}
            south {set location [list $along [expr {[$die yMin] / 1000.0 + 0.5}]]; set size {0.24 1.0}}
            west {set location [list [expr {[$die xMin] / 1000.0 + 0.5}] $along]; set size {1.0 0.24}}
            east {set location [list [expr {[$die xMax] / 1000.0 - 0.5}] $along]; set size {1.0 0.24}}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

# Standard-cell area once every flop is its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1)
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {[string match sg13g2_df* $name]} {
            set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
            if {$twin ne "NULL"} {
                set master $twin
            }
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return $area
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Timing by path group
# SRAM reads and writes and the ports get groups of their own, and the clock's
# group keeps the register-to-register paths.
proc report_stage {stage} {
    global reports
    set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    if {[llength $memories] > 0} {
        group_path -name sram_read -from $memories
        group_path -name sram_write -to $memories
    }
    group_path -name input -from [all_inputs -no_clocks]
    group_path -name output -to [all_outputs]

    set file $reports/$stage.timing.rpt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    tee -file $reports/$stage.cells.txt -quiet {report_cell_usage}

    set groups {clk sram_read sram_write input output asynchronous}
    set paths_file [open $reports/$stage.paths.txt w]
    puts $paths_file [format "%-12s %8s  %s" group slack_ns "startpoint -> endpoint"]
    foreach group $groups {
        foreach path [find_timing_paths -path_group $group -group_path_count 10 -endpoint_path_count 1] {
            puts $paths_file [format "%-12s %8.3f  %s -> %s" $group [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $paths_file

    set summary [open $reports/$stage.summary.txt w]
    puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
        puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
    }
    foreach group $groups {
        set paths [find_timing_paths -path_group $group -group_path_count 1]
        if {[llength $paths] > 0} {
            puts $summary "slack_${group}_ns [format %.3f [get_property [lindex $paths 0] slack]]"
        }
    }
    close $summary
}
