# Timing repair of the release 1.1 ECO, on the extracted routed database
source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 5_route {slow fast}
source $build/eco_change.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted parasitics as sign-off reads them, scaled to each corner; nets
# that the repair changes are estimated
set cap_unit {slow 1.12 fast 0.88}
estimate_parasitics -placement
set channel [open $build/5_route.spef]
set nominal [read $channel]
close $channel
dict for {corner unit} $cap_unit {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $unit PF" scaled]} {
        error "$build/5_route.spef has no C_UNIT of 1 PF to scale"
    }
    set channel [open $build/5_route_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $build/5_route_$corner.spef
    file delete $build/5_route_$corner.spef
}

# The ECO's endpoints: every input of a new register, the data input of a
# changed one, and the scan input after the new run
set added {}
set channel [open $reports/eco1_added.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] > 0} {
        dict set added [lindex $line 0] 1
    }
}
close $channel
set pins {}
foreach entry $eco_registers {
    foreach pin {D SCD SCE RESET_B} {
        lappend pins "[lindex $entry 0]/$pin"
    }
}
foreach entry $eco_rewires {
    lappend pins "[lindex $entry 0]/D"
}
set channel [open $reports/eco1.txt]
regexp -line {^scan_chain \S+ after \S+ before (\S+)$} [read $channel] -> next_register
close $channel
lappend pins "$next_register/SCD"
set endpoints {}
foreach pin [lsort -unique $pins] {
    lappend endpoints {*}[get_pins $pin]
}

proc worst {delay corner} {
    global endpoints
    set paths [find_timing_paths -to $endpoints -path_delay $delay -scenes $corner -sort_by_slack]
    expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 1.0e9}
}
proc figures {} {
    set result {}
    foreach corner {slow fast} {
        dict set result setup_$corner [format %.3f [worst max $corner]]
        dict set result hold_$corner [format %.3f [worst min $corner]]
    }
    return $result
}
set before [figures]
report_checks -to $endpoints -path_delay min_max -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/eco1_repair_paths.rpt
set setup_miss [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < $eco(setup_target)}]
set hold_miss [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < 0.0}]

proc write_report {before after changed} {
    global reports
    set channel [open $reports/eco1_repair.txt w]
    puts $channel [format "%-22s %9s %9s" "ECO endpoints" before after]
    dict for {key value} $before {
        puts $channel [format "%-22s %9s %9s" ${key}_ns $value [dict get $after $key]]
    }
    dict for {key value} $changed {
        puts $channel [format "%-22s %9s %9s" $key "" $value]
    }
    close $channel
}

# Nothing to repair: 5_eco.odb is 5_route.odb, with the present date for make
if {!$setup_miss && !$hold_miss} {
    file copy -force $build/5_route.odb $build/5_eco.odb
    file mtime $build/5_eco.odb [clock seconds]
    write_report $before $before {cells_added 0 nets_rerouted 0}
    exit
}

# Repair
# No start cell may be removed, so buffer removal is off, and a start cell
# that the repair resized gets its size back, because it keeps its place.
proc net_members {net} {
    set members [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $members]
}
set original_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set original_nets [$net getName] [net_members $net]
    }
}
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] [[$inst getMaster] getName]
}
# The repair runs inside the global router's incremental mode, as in the
# top's ECO stage, because resizing with the router idle crashed it
# (signal 11 in addDirtyNet)
if {[info exists route(strap_layers)]} {
    source flow/strap_tracks.tcl
    close_strap_tracks $route(strap_layers)
}
global_route -start_incremental
if {$setup_miss} {
    repair_timing -setup -setup_margin $eco(setup_target) -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
        -skip_gate_cloning
}
if {$hold_miss} {
    repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(hold_setup_margin) \
        -max_buffer_percent $cts(hold_buffer_percent)
}
# A release cell that the repair resized keeps its new size only where it
# fits in its place, since no release cell may move: the resized cells and
# the new ones are legalized with the rest locked, and a release cell that
# had to move gets its old size and place back.
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_cells $name] && ![dict exists $added $name]
            && [dict get $original_cells $name] ne [[$inst getMaster] getName]} {
        dict set resized $name [list $inst [$inst getLocation] [$inst getOrient]]
    }
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_cells $name] && ![dict exists $resized $name]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
set restored 0
dict for {name entry} $resized {
    lassign $entry inst location orient
    if {[$inst getLocation] ne $location} {
        $inst swapMaster [$db findMaster [dict get $original_cells $name]]
        $inst setLocation {*}$location
        $inst setOrient $orient
        incr restored
    }
}

# Legalize the new cells with every other cell locked, and reroute
set held {}
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_cells $name]
            && ([dict get $original_cells $name] eq [[$inst getMaster] getName] || [dict exists $resized $name])} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    if {![dict exists $original_cells $name]} {
        incr new_cells
    }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
if {[catch {check_placement -verbose} message]} {
    error "placement after the repair: $message"
}
global_connect
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $original_nets $name] && [dict get $original_nets $name] eq [net_members $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco1_repair_congestion.rpt
detailed_route -output_drc $reports/eco1_repair_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set markers [drt::detailed_route_num_drvs]
save_checkpoint 5_eco

write_report $before [figures] [list cells_added $new_cells start_cells_resized [expr {[dict size $resized] - $restored}] \
    start_cells_restored $restored nets_rerouted $rerouted \
    router_markers $markers]
set channel [open $reports/eco1_added.txt a]
foreach inst [$block getInsts] {
    if {![dict exists $original_cells [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $channel [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
close $channel
if {$markers > 0} {
    error "repair detailed route left $markers markers, see $reports/eco1_repair_drc.rpt"
}
