source flow/common.tcl
set ::clock_tree_built 1

# Paths
# Input, output and the extracted parasitics come from the environment, so
# that a trial can run on a copy of the routed database.
set eco_input [expr {[info exists env(ECO_INPUT)] ? $env(ECO_INPUT) : "$build/final.odb"}]
set eco_output [expr {[info exists env(ECO_OUTPUT)] ? $env(ECO_OUTPUT) : $build}]
set eco_parasitics [expr {[info exists env(ECO_PARASITICS)] ? $env(ECO_PARASITICS) : "build/signoff/fec_top/parasitics"}]
set reports $eco_output/reports
file mkdir $reports

# Routed database
set corners {slow typ fast}
read_libraries $corners
read_db $eco_input
read_constraints
set_parasitics
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $kit(dont_use)

# Sign-off parasitics
foreach corner $corners {
    set spef [glob -nocomplain $eco_parasitics/${corner}_*.spef]
    if {[llength $spef] != 1} {
        error "no single $corner SPEF under $eco_parasitics"
    }
    read_spef -corner $corner [lindex $spef 0]
}

proc clock_sinks_over {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [get_property $pin slew_max] > $limit} {
                dict lappend over [$net getName] $pin
            }
        }
    }
    return $over
}

proc report_figures {label} {
    global reports
    set channel [open $reports/eco_$label.txt w]
    puts $channel "setup_slack_ns [format %.3f [sta::worst_slack -max]]"
    puts $channel "hold_slack_ns [format %.3f [sta::worst_slack -min]]"
    puts $channel "slew_violations [sta::max_slew_violation_count]"
    puts $channel "clock_nets_over_0.17ns [dict size [clock_sinks_over 0.17]]"
    close $channel
    tee -file $reports/eco_$label.violators.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -file $reports/eco_$label.setup.rpt -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
}

report_figures before

# Netlist snapshot
# Every net's pins, with their cell, master and location, so that a net is
# rerouted only when one of them changed.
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

remove_fillers
set block [ord::get_db_block]
set original_nets [net_signatures]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Gated clock branches
# Clock pins are judged at slow, where a slew of 0.17 ns reads about 0.14 ns
# at typical, below the 0.15 ns clock-pin limit there. A weak clock gate or a
# long buf_16 branch gets a buf_8 halfway to its slow sinks. Inserted buf_16
# cells were left without a pin access point by the router (DRT-1231).
# A halfway point over a lane or an SRAM would be legalized far away, so the
# buffer then goes to the sinks instead.
proc inside_block {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set clock_buffer sg13g2_buf_8
set micron [$block getDbUnitsPerMicron]
set clock_fixes 0
dict for {net_name pins} [clock_sinks_over 0.17] {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set master [[$driver getMaster] getName]
    lassign [$driver getLocation] driver_x driver_y
    if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"} {
        replace_cell [get_cells [$driver getName]] sg13g2_buf_16
        incr clock_fixes
        continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set middle_x [expr {($x + $driver_x) / 2.0}]
    set middle_y [expr {($y + $driver_y) / 2.0}]
    if {![inside_block $middle_x $middle_y]} {
        set x $middle_x
        set y $middle_y
    }
    if {![string match sg13g2_buf_* $master]} {
        set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    }
    insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $pins \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name eco_clock_buffer_$clock_fixes -net_name eco_clock_net_$clock_fixes
    incr clock_fixes
}
puts "clock branch fixes: $clock_fixes"

# SRAM pins and other electrical misses
# New nets carry no extracted parasitics until sign-off, so repair aims 20%
# inside the limits.
repair_design -slew_margin 20 -cap_margin 20

# Setup and hold
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1

# Legalize new and resized cells only
# New cells get a site of padding on each side to keep their pins reachable
set held {}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_cells $name] && [dict get $original_cells $name] eq [[$inst getMaster] getName]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    } else {
        lappend moving [$inst getName]
    }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $moving] -left 0 -right 0
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose
write_db $eco_output/6_eco_place.odb

# Reroute touched nets
set touched 0
set signatures [net_signatures]
dict for {name members} $signatures {
    set net [$block findNet $name]
    if {[dict exists $original_nets $name] && [dict get $original_nets $name] eq $members} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco cells: [expr {[llength [$block getInsts]] - [llength $held]}] changed or new, nets rerouted: $touched"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
repair_antennas [lindex $route(antenna_cell) 0] -iterations $route(antenna_iterations) \
    -ratio_margin $route(antenna_margin)
check_placement -verbose
global_connect

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

# Antennas left by detailed routing
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas [lindex $route(antenna_cell) 0] -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    incr rounds
}
set antennas [check_antennas]
set markers [drt::detailed_route_num_drvs]

# Fill
filler_placement $fill(cells)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/eco_$net.rpt
}

# Hand-off views
write_db $eco_output/6_eco.odb
write_def $eco_output/6_eco.def
write_verilog -remove_cells $fill(cells) $eco_output/6_eco.v
write_sdc -no_timestamp $eco_output/6_eco.sdc

estimate_parasitics -global_routing
report_figures after
if {$antennas > 0 || $markers > 0} {
    error "after $rounds antenna rounds: $antennas antenna nets and $markers router markers left"
}
