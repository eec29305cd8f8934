# Release 1.1 ECO on release 1.0.2's routed top
source flow/common.tcl

# The router's overflow iterations stop here, and detailed routing takes what
# is left
set eco1(congestion_iterations) 10
set ::clock_tree_built 1
open_checkpoint 0_release {slow fast}
source $build/eco_change.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Fill comes out here and goes back in the final stage
set fill_removed 0
foreach inst [instances_of sg13g2_fill_*] {
    odb::dbInst_destroy $inst
    incr fill_removed
}

# Netlist snapshot, so that a net is rerouted only when its pins changed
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

# New cells, nets and connections
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the routed database"
    }
    return $inst
}

set tie_count 0
proc eco_net {reference} {
    global block db tie_count kit
    lassign $reference kind name
    switch $kind {
        old {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the routed database"
            }
        }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        tie {
            # one tie cell for each load, as the flow's own repair leaves them
            set master [expr {$name eq "1" ? [lindex $kit(tie_high) 0] : [lindex $kit(tie_low) 0]}]
            set tie [odb::dbInst_create $block [$db findMaster $master] eco1_tie_$tie_count]
            set net [odb::dbNet_create $block eco1_tie_net_$tie_count]
            [$tie findITerm [expr {$name eq "1" ? "L_HI" : "L_LO"}]] connect $net
            incr tie_count
        }
    }
    return $net
}

# Cells that drive nothing in the release
# The clock tree's dummy loads (clkload*) balance its branches and drive
# nothing by design, so the sweep below must leave them, and anything else
# that was already without a load, as the release has them.
proc output_loads {inst} {
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
    }
    return [list $outputs $loads]
}
set unloaded_start [dict create]
foreach inst [$block getInsts] {
    lassign [output_loads $inst] outputs loads
    if {$outputs > 0 && $loads == 0} {
        dict set unloaded_start [$inst getName] 1
    }
}
puts "eco: [dict size $unloaded_start] cells of the release drive nothing and are kept"

# Registers are their scan twins, as every flop of the top is
set new_cells {}
foreach entry $eco_registers {
    lassign $entry name master pins
    set twin [string map {sg13g2_df sg13g2_sdf} $master]
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [eco_net [lindex $pin 1]]
    }
    lappend new_cells $inst
}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [eco_net [lindex $pin 1]]
    }
    lappend new_cells $inst
}

# Clocks are joined after placement
set clock_pins {}
foreach entry $eco_rewires {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    if {$pin eq "CLK"} {
        dict set clock_pins $name [lindex $reference 1]
        continue
    }
    $iterm disconnect
    $iterm connect [eco_net $reference]
}
foreach inst [$block getInsts] {
    if {[string match eco1_tie_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

# Dead logic
# Cells whose outputs the change left without a load are removed, until none
# is left. Fill, tap, antenna diodes, cells without an output and the cells
# that drove nothing before the change stay.
set removed_cells {}
set empty_nets 0
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $unloaded_start [$inst getName]]} {
            continue
        }
        lassign [output_loads $inst] outputs loads
        if {$outputs == 0 || $loads > 0 || [string match sg13g2_s*df* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                error "the sweep would remove [$inst getName], a cell of the clock tree on [$net getName]"
            }
        }
        lappend removed_cells [$inst getName]
        set nets [lsort -unique [lmap iterm [$inst getITerms] {$iterm getNet}]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
                    && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
                incr empty_nets
            }
        }
        set sweep 1
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed without a load"

# Placement
# Each new cell starts at the mean of the cells that it connects to and is
# then legalized on free sites with every start cell locked. The new
# registers with the logic of their data inputs, and the response logic, are
# placed as two groups, each from the start cells that it connects to alone.
# The discarded-burst count's input comes from the channel lookup, which is
# late already, and the response's inputs from the channel table's read, so
# each group stays by its late inputs. The counts reach the response over a
# long wire that has a whole cycle, which the repair buffers.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}

# Registers and their data input logic
set first {}
set pending [lmap entry $eco_registers {find_inst [lindex $entry 0]}]
while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $first [$inst getName]]} {
        continue
    }
    dict set first [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && [dict exists $is_new [$driver getName]]
                    && ![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
                lappend pending $driver
            }
        }
    }
}

# Mean of the start cells and placed new cells that a group's cells connect
# to, the group's own cells moving together
proc place_group {cells placed} {
    global position is_new
    set group {}
    foreach inst $cells {
        dict set group [$inst getName] 1
    }
    set anchors {}
    set neighbours {}
    foreach inst $cells {
        set name [$inst getName]
        dict set anchors $name {}
        dict set neighbours $name {}
        set register [string match sg13g2_sdf* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "RESET_B"
                    || ($register && [$iterm isOutputSignal])} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $group $other_name]} {
                    dict lappend neighbours $name $other_name
                } elseif {![dict exists $is_new $other_name]} {
                    dict lappend anchors $name [pin_point $other]
                } elseif {[dict exists $placed $other_name]} {
                    dict lappend anchors $name [dict get $position $other_name]
                }
            }
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {name points} $anchors {
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
    }
    foreach inst $cells {
        dict set position [$inst getName] [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
    }
    for {set pass 0} {$pass < 50} {incr pass} {
        foreach inst $cells {
            set name [$inst getName]
            set points [dict get $anchors $name]
            foreach other [dict get $neighbours $name] {
                lappend points [dict get $position $other]
            }
            if {[llength $points] == 0} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}

set position {}
set first_cells [lmap name [dict keys $first] {find_inst $name}]
set second_cells {}
foreach inst $new_cells {
    if {![dict exists $first [$inst getName]]} {
        lappend second_cells $inst
    }
}
place_group $first_cells {}
place_group $second_cells {}

foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {int(min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width))}]
    set y [expr {int(min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Taps on buffer trees
# A new cell's input that a start net drives takes the net of the same
# value, down that net's tree of repair buffers, whose driver is nearest to
# it. The lookup's configured flag, for one, reaches the input stage through
# such a tree, and its root lies 850 um from the new counts.
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
            lappend found {*}[tree_nets $output]
        }
    }
    return $found
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_point $iterm]
        }
    }
    return ""
}
set retapped 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
            }
        }
        if {[dict exists $is_new $driver]} {
            continue
        }
        set here [pin_point $iterm]
        set best $net
        set best_distance ""
        foreach candidate [tree_nets $net] {
            set point [driver_point $candidate]
            if {$point eq ""} {
                continue
            }
            set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr retapped
        }
    }
}
puts "eco: $retapped inputs moved to a nearer tap of their net's buffer tree"

# Clock
# A new register joins an ungated leaf of its clock's tree within reach that
# has room under the fanout limit. Only leaves behind buffers alone count,
# since a leaf behind a clock gate would clock the register only when that
# gate opens. The ungated leaves near the configuration are full, so the
# registers left over are grouped by place, up to the fanout limit a group,
# and each group gets a new leaf buffer of the tree's own leaf cell, driven
# from the nearest ungated branch net of buffers that has room.
proc is_clock_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set leaves {}
set leaf_parents {}
set clock_roots [lsort -unique [dict values $clock_pins]]
foreach root_name $clock_roots {
    set pending [list [$block findNet $root_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        set flops 0
        set buffers 0
        unset -nocomplain driver
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            incr sinks
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                incr flops
            }
        }
        if {![info exists driver] || ![is_clock_buffer $driver]} {
            continue
        }
        set point [pin_point [$driver findITerm X]]
        if {$flops > 0} {
            dict set leaves [$net getName] [list $root_name $sinks $point]
            set parent [[$driver findITerm A] getNet]
            set parent_point $point
            foreach iterm [$parent getITerms] {
                if {[$iterm isOutputSignal]} {
                    set parent_point [pin_point $iterm]
                }
            }
            dict set leaf_parents [$parent getName] [list $root_name [llength [$parent getITerms]] $parent_point]
        }
    }
}

# A new leaf hangs from a net that already drives leaves, so that its
# registers sit at the depth of their neighbours in the tree
set branches {}
dict for {name entry} $leaf_parents {
    lassign $entry root iterms point
    dict set branches $name [list $root [expr {$iterms - 1}] $point]
}

proc nearest {candidates root here} {
    global cts
    set best ""
    dict for {name entry} $candidates {
        lassign $entry candidate_root sinks point
        if {$candidate_root ne $root || $sinks >= $cts(max_fanout)} {
            continue
        }
        set distance [manhattan $point $here]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    return $best
}

set joined {}
set unjoined {}
set clock_leaves {}
set reach [expr {$cts(cluster_diameter) * 1000}]
foreach name [lsort [dict keys $clock_pins]] {
    set inst [find_inst $name]
    set here [pin_point [$inst findITerm CLK]]
    set best [nearest $leaves [dict get $clock_pins $name] $here]
    if {$best eq "" || [lindex $best 1] > $reach} {
        lappend unjoined $inst
        continue
    }
    lassign $best leaf distance
    [$inst findITerm CLK] connect [$block findNet $leaf]
    dict set leaves $leaf [lreplace [dict get $leaves $leaf] 1 1 [expr {[lindex [dict get $leaves $leaf] 1] + 1}]]
    lappend joined [list $name $leaf [format %.1f [expr {$distance / 1000.0}]]]
}

set leaf_count 0
while {[llength $unjoined] > 0} {
    set seed [lindex $unjoined 0]
    set seed_point [pin_point [$seed findITerm CLK]]
    set root [dict get $clock_pins [$seed getName]]
    set ranked [lsort -real -index 1 [lmap inst $unjoined {
        list $inst [manhattan $seed_point [pin_point [$inst findITerm CLK]]]
    }]]
    set group {}
    foreach entry $ranked {
        lassign $entry inst distance
        if {[llength $group] < $cts(max_fanout) && $distance <= 4 * $reach
                && [dict get $clock_pins [$inst getName]] eq $root} {
            lappend group $inst
        }
    }
    set left {}
    foreach inst $unjoined {
        if {$inst ni $group} {
            lappend left $inst
        }
    }
    set unjoined $left
    set x 0.0
    set y 0.0
    foreach inst $group {
        lassign [pin_point [$inst findITerm CLK]] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
    }
    set best [nearest $branches $root [list $x $y]]
    if {$best eq ""} {
        error "no ungated branch of $root has room for a new leaf"
    }
    lassign $best branch distance
    set buffer [odb::dbInst_create $block [$db findMaster $cts(leaf_buffer)] eco1_clock_leaf_$leaf_count]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $branch]
    set leaf_net [odb::dbNet_create $block eco1_clock_leaf_net_$leaf_count]
    $leaf_net setSigType CLOCK
    [$buffer findITerm X] connect $leaf_net
    foreach inst $group {
        [$inst findITerm CLK] connect $leaf_net
        lappend joined [list [$inst getName] [$leaf_net getName] \
            [format %.1f [expr {[manhattan [list $x $y] [pin_point [$inst findITerm CLK]]] / 1000.0}]]]
    }
    dict set branches $branch [lreplace [dict get $branches $branch] 1 1 [expr {[lindex [dict get $branches $branch] 1] + 1}]]
    lappend new_cells $buffer
    lappend clock_leaves [list [$buffer getName] $branch [format %.1f [expr {$distance / 1000.0}]] [llength $group]]
    incr leaf_count
}

# Scan
# The new registers form one run in a clk chain of the release, inserted
# after the chain register nearest to them. Synchronizer stages and chain ends
# are left out, so that no run splits a synchronizer pair or passes the
# lockup latch at a lane.
set release_reports build/fec_top_release/reports
set chain_clock {}
set channel [open $release_reports/scan_stitch.txt]
foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[regexp {^([0-9]+)\s+(\S+)\s+([0-9]+)\s+([0-9]+)\s+(.*)$} $line -> index clock flops wire path]} {
        dict set chain_clock $index [list $clock $flops $wire $path]
    }
}
close $channel
set chains {}
set channel [open $release_reports/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^([0-9]+) ([0-9]+) (.+)$} $line -> index position name]} {
        dict lappend chains $index $name
    }
}
close $channel

set scan_registers [lmap entry $eco_registers {find_inst [lindex $entry 0]}]
set centre_x 0.0
set centre_y 0.0
foreach inst $scan_registers {
    lassign [pin_point [$inst findITerm Q]] x y
    set centre_x [expr {$centre_x + $x / [llength $scan_registers]}]
    set centre_y [expr {$centre_y + $y / [llength $scan_registers]}]
}
set best ""
dict for {index names} $chains {
    if {[lindex [dict get $chain_clock $index] 0] ne "clk"} {
        continue
    }
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
        set name [lindex $names $position]
        set next [lindex $names [expr {$position + 1}]]
        if {[string match *sync* $name] || [string match *sync* $next] || [string match *_reset.stage* $name]
                || [string match *_reset.stage* $next]} {
            continue
        }
        lassign [pin_point [[find_inst $name] findITerm Q]] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $index $position]
            set best_distance $distance
        }
    }
}
lassign $best scan_chain scan_position
set names [dict get $chains $scan_chain]
set after [find_inst [lindex $names $scan_position]]
set before [find_inst [lindex $names [expr {$scan_position + 1}]]]

# Nearest register next, from the insertion point
set order {}
set left $scan_registers
set here [pin_point [$after findITerm Q]]
set wire_added 0.0
while {[llength $left] > 0} {
    set best_index 0
    set best_distance ""
    set index 0
    foreach inst $left {
        set point [pin_point [$inst findITerm Q]]
        set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_index $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend order $inst
    set wire_added [expr {$wire_added + $best_distance}]
    set here [pin_point [$inst findITerm Q]]
}
set wire_added [expr {$wire_added + abs([lindex [pin_point [$before findITerm SCD]] 0] - [lindex $here 0])
                      + abs([lindex [pin_point [$before findITerm SCD]] 1] - [lindex $here 1])}]
set wire_removed [expr {abs([lindex [pin_point [$before findITerm SCD]] 0] - [lindex [pin_point [$after findITerm Q]] 0])
                        + abs([lindex [pin_point [$before findITerm SCD]] 1] - [lindex [pin_point [$after findITerm Q]] 1])}]

set scan_enable [[$after findITerm SCE] getNet]
set previous [[$before findITerm SCD] getNet]
foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
}
[$before findITerm SCD] disconnect
[$before findITerm SCD] connect $previous

# Chain listing of the release with the new run
set listing {}
dict for {index names} $chains {
    if {$index == $scan_chain} {
        set names [linsert $names [expr {$scan_position + 1}] {*}[lmap inst $order {$inst getName}]]
    }
    set position 0
    foreach name $names {
        lappend listing "$index $position $name"
        incr position
    }
}
set channel [open $reports/scan_chains.txt w]
puts $channel [join $listing \n]
close $channel
set channel [open $reports/scan_stitch.txt w]
puts $channel [format "%-5s %-8s %6s %9s  %s" chain clock flops wire_um path]
dict for {index entry} $chain_clock {
    lassign $entry clock flops wire path
    if {$index == $scan_chain} {
        set flops [expr {$flops + [llength $order]}]
        set wire [expr {$wire + ($wire_added - $wire_removed) / [$block getDbUnitsPerMicron]}]
    }
    puts $channel [format "%-5d %-8s %6d %9.0f  %s" $index $clock $flops $wire $path]
}
close $channel

# Repair
# Only the ECO's own cells and the nets that it changed are open to the
# repair commands, so the release's logic keeps its sizes and buffering.
global_connect
set touched_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $original_nets $name] || [dict get $original_nets $name] ne [net_members $net]} {
        dict set touched_nets $name 1
    }
}
set open_cells {}
dict for {name flag} $touched_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set open_cells [[$iterm getInst] getName] 1
    }
}
set frozen_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![dict exists $open_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend frozen_insts $inst
    }
}
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}

# Electrical repair on placement estimates; timing is repaired on the
# extracted database by flow/fec_top_eco1_repair.tcl
estimate_parasitics -placement
tee -file $reports/eco1_violators_before.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
foreach inst $frozen_insts {
    $inst setDoNotTouch 0
}
foreach net $frozen_nets {
    $net setDoNotTouch 0
}

# A start cell that the repair resized gets its own size back, because it
# keeps its place and a larger cell would overlap its neighbours
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [$db findMaster [dict get $start_cells $name]]
        incr restored
    }
}
tee -file $reports/eco1_violators_after.txt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Legalize the ECO's cells, and the repair's
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
if {[catch {check_placement -verbose} message]} {
    error "placement after the ECO: $message"
}
global_connect

# Reroute touched nets
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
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
save_checkpoint 5_placed

# Global routing of the nets without wires
# On a routed database the global router takes every existing wire as used
# and routes only the nets that have none, which are the ECO's. Its
# incremental mode was not used, because on this change it rerouted 3,131
# nets and did not finish in 10 minutes.
dict for {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route(strap_layers)]} {
    source flow/strap_tracks.tcl
    close_strap_tracks $route(strap_layers)
}
global_route -verbose -congestion_iterations $eco1(congestion_iterations) -allow_congestion \
    -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
set markers [drt::detailed_route_num_drvs]

save_checkpoint 5_route

# Report
set channel [open $reports/eco1.txt w]
puts $channel "cells_added $added"
puts $channel "cells_removed [llength $removed_cells]"
puts $channel "cells_resized $resized"
puts $channel "nets_rerouted $rerouted"
puts $channel "fill_removed $fill_removed"
puts $channel "nets_emptied $empty_nets"
puts $channel "inputs_retapped $retapped"
puts $channel "router_markers $markers"
puts $channel "start_cells_resized_and_restored $restored"
puts $channel "scan_chain $scan_chain after [$after getName] before [$before getName]"
foreach entry $joined {
    puts $channel "clock [join $entry { }]"
}
foreach entry $clock_leaves {
    puts $channel "clock_leaf [join $entry { }]"
}
close $channel
set channel [open $reports/eco1_removed.txt w]
puts $channel [join [lsort $removed_cells] \n]
close $channel
set channel [open $reports/eco1_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $channel [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
close $channel
if {$markers > 0} {
    error "eco detailed route left $markers markers, see $reports/eco1_drc.rpt"
}
