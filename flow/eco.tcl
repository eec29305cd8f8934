source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 5_route {slow fast}
set block [ord::get_db_block]

# Extracted parasitics as sign-off reads them
# Sign-off extracts once at nominal with its own cut resistances and scales
# only the capacitance to the corner, through the SPEF's C_UNIT (1.12 at slow,
# 0.88 at fast, resistance as extracted).
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cap_unit {slow 1.12 fast 0.88}
set corners [dict keys $cap_unit]
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal

proc extract {spef} {
    global cut_resistance rules
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set start [clock milliseconds]
    extract_parasitics -ext_model_file $rules
    puts "extraction of [file tail $spef]: [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
    write_spef $spef
}

proc read_corners {spef} {
    global cap_unit
    set channel [open $spef]
    set nominal [read $channel]
    close $channel
    dict for {corner unit} $cap_unit {
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $unit PF" scaled]} {
            error "$spef has no C_UNIT of 1 PF to scale"
        }
        set corner_spef [file rootname $spef]_$corner.spef
        set channel [open $corner_spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $corner_spef
        file delete $corner_spef
    }
    file delete $spef
}

# Extraction in a session of its own
# Extraction rewrites every wire of the database in memory, and the detailed
# router then stops on non-orthogonal segments (DRT-1010). The routed
# database is therefore extracted by a first session, and the repair session
# reads only its SPEF.
if {[info exists env(FLOW_EXTRACT)]} {
    extract $build/5_route.spef
    exit
}

# Nets that a repair changes are estimated as in the earlier stages, while
# every other net keeps its extracted values
estimate_parasitics -placement
read_corners $build/5_route.spef

# Worst slack per corner and electrical violations
# The violator report comes first, because sta::max_fanout_violation_count
# called before any fanout report crashed this build of OpenROAD (signal 11).
proc figures {label} {
    global corners reports
    set file $reports/eco_$label.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $file
    set result {}
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
            set slack [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : "none"}]
            dict set result ${check}_${corner}_ns [format %.3f $slack]
        }
    }
    dict set result slew_violations [sta::max_slew_violation_count]
    dict set result capacitance_violations [sta::max_capacitance_violation_count]
    dict set result fanout_violations [sta::max_fanout_violation_count]
    return $result
}

# Setup counts as missed below the level's target, which holds the margin that
# the chip's views and fill take (settings)
proc below {key value} {
    global eco
    if {[string match setup_* $key]} {
        return [expr {$value < $eco(setup_target)}]
    }
    return [expr {[string match *_ns $key] ? $value < 0 : $value > 0}]
}

proc misses {figures} {
    set found {}
    dict for {key value} $figures {
        if {[below $key $value]} {
            lappend found "$key $value"
        }
    }
    return $found
}

set before [figures before]
set found [misses $before]

# Nothing to fix
# The routed database is copied unchanged, so that the stage changes nothing.
# The copy keeps the source's date, so it is given the present one for make.
if {[llength $found] == 0} {
    file copy -force $build/5_route.odb $build/5_eco.odb
    file mtime $build/5_eco.odb [clock seconds]
    set channel [open $reports/eco.txt w]
    dict for {key value} $before {
        puts $channel [format "%-24s %9s" $key $value]
    }
    puts $channel "no setup (target $eco(setup_target) ns), hold, slew, capacitance or fanout miss: 5_eco.odb is 5_route.odb unchanged"
    close $channel
    exit
}
puts "eco misses: [join $found {, }]"

# Netlist snapshot
# Every net's pins, with their cell, master, location and orientation, so that
# a net is rerouted only when one of them changed.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set members [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $members]
    }
    return $signatures
}

set original_nets [net_signatures]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Only the classes that miss are repaired, because each repair spends slack
# of another kind: on the lane of r11 a hold repair run without a hold miss
# took setup from +0.389 to +0.065 ns.
proc missed {pattern} {
    global before
    dict for {key value} $before {
        if {[string match $pattern $key] && [below $key $value]} {
            return 1
        }
    }
    return 0
}
if {[info exists route(strap_layers)]} {
    source flow/strap_tracks.tcl
    close_strap_tracks $route(strap_layers)
}
global_route -start_incremental
set designed [missed *_violations]
if {$designed} {
    repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
}

# repair_design sizes its new buffers for the limits, not for timing: on the
# lane of r11 it split an overloaded net behind a buf_1 that then drove
# 168 fF (0.86 ns), and setup fell from +0.321 ns before the stage to
# +0.028 ns at sign-off. After it, setup is repaired back to this slack.
set designed_setup_margin 0.2
if {[missed setup_*]} {
    repair_timing -setup -setup_margin $eco(setup_target) -repair_tns 100
} elseif {$designed} {
    repair_timing -setup -setup_margin $designed_setup_margin -repair_tns 100
}
if {[missed hold_*]} {
    repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(hold_setup_margin) \
        -max_buffer_percent $cts(hold_buffer_percent)
}

# Legalize new and resized cells only
# Every unchanged cell is LOCKED for the placer and gets its own status back.
set held {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_cells $name]} {
        incr added
    } elseif {[dict get $original_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
set removed [expr {[dict size $original_cells] - ([llength [$block getInsts]] - $added)}]
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# Reroute touched nets
set touched 0
dict for {name members} [net_signatures] {
    if {[dict exists $original_nets $name] && [dict get $original_nets $name] eq $members} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco cells: $added added, $resized resized, $removed removed; nets rerouted: $touched"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
save_checkpoint 5_eco

set markers [drt::detailed_route_num_drvs]
tee -file $reports/eco_antenna.txt -quiet {check_antennas -report_file $reports/eco_antenna.rpt}
set antennas [ant::antenna_violation_count]

extract $build/5_eco.spef
read_corners $build/5_eco.spef
set after [figures after]

set channel [open $reports/eco.txt w]
puts $channel [format "%-24s %9s %9s" "" before after]
dict for {key value} $before {
    puts $channel [format "%-24s %9s %9s" $key $value [dict get $after $key]]
}
foreach {key value} [list cells_added $added cells_resized $resized cells_removed $removed \
        nets_rerouted $touched router_markers $markers antenna_violations $antennas] {
    puts $channel [format "%-24s %9s %9s" $key "" $value]
}
close $channel
if {$markers > 0} {
    error "eco detailed route left $markers markers, see $reports/eco_drc.rpt"
}
