source flow/common.tcl
open_checkpoint 3_place {slow fast}
estimate_parasitics -placement

# Clock tree
# Liberty gives every cell a fanout limit of 8, clock buffers included, so the
# leaf clusters stay at 8 sinks and the root is buffered at a fixed distance.
# The flags are all repeated here, since any one given replaces the defaults.
# No non-default rule is applied, because repair_timing after the tree stops
# with ODB-0445 on nets that carry one.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) \
    -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock buffer fanout
# Where its wires are short the builder leaves out whole branch levels, and
# some of its buffers then drive 16 others. Their loads are split by position
# into groups within the limit, each behind a buffer of its own.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm [lindex $cts(buffer_pins) 1]] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm [lindex $cts(buffer_pins) 1]]]
    if {[llength $loads] <= $cts(max_fanout)} {
        continue
    }
    set keyed [lmap load $loads {
        lassign [[$load getInst] getLocation] x y
        list $x $y [string map {[ \\[ ] \\]} [[$load getInst] getName]/[[$load getMTerm] getName]]
    }]
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {int(ceil([llength $keyed] / double($cts(max_fanout))))}]
    set size [expr {int(ceil([llength $keyed] / double($groups)))}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
        set group [lrange $keyed $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group] / 1000.0}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / 1000.0}]
        insert_buffer -buffer_cell [lindex $cts(buffers) end] -net [$net getName] \
            -load_pins [get_pins [lmap entry $group {lindex $entry 2}]] -location [list $x $y] \
            -buffer_name clksplit_$split -net_name clknet_split_$split
        incr split
    }
}
puts "clock buffers added to keep the fanout limit: $split"

# Wide leaves
# A gated branch with few registers spread along the strip ends in leaves
# whose sinks lie hundreds of um apart, since the builder stops dividing at
# the cluster size, and their far clock pins then miss the slew limit. Where a
# level sets cts(leaf_span), the loads of each clock buffer are divided by
# position (halving along the longer side) until every group spans at most
# that much (width plus height), and each group gets a buffer of its own.
proc span_groups {loads span} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || $width + $height <= $span} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [span_groups [lrange $sorted $half end] $span]]
}
set spread 0
if {[info exists cts(leaf_span)]} {
    set span [expr {round($cts(leaf_span) * 1000)}]
    # The timer's own objects are used, since the names of gated branches
    # carry escaped brackets that a pattern would have to escape again
    set leaf_nets {}
    foreach pattern {clkbuf_* delaybuf_* clksplit_*} {
        foreach driver [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == output"] {
            lappend leaf_nets [get_nets -of_objects $driver]
        }
    }
    foreach net $leaf_nets {
        # Leaves only: a net into other tree buffers or into a block's clock
        # pin is part of the balanced trunk and stays as built
        set loads {}
        set leaf 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set sink [[sta::sta_to_db_pin $pin] getInst]
            if {[[$sink getMaster] isBlock] || [regexp {^(clkbuf|delaybuf|clksplit|clkspan)_} [$sink getName]]} {
                set leaf 0
                break
            }
            lassign [$sink getLocation] x y
            lappend loads [list $x $y $pin]
        }
        if {!$leaf || [llength $loads] < 2} {
            continue
        }
        set groups [span_groups $loads $span]
        if {[llength $groups] < 2} {
            continue
        }
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group] / 1000.0}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / 1000.0}]
            insert_buffer -buffer_cell $cts(leaf_buffer) -net $net \
                -load_pins [lmap entry $group {lindex $entry 2}] -location [list $x $y] \
                -buffer_name clkspan_$spread -net_name clknet_span_$spread
            incr spread
        }
    }
}
puts "clock buffers added to keep leaves within their span: $spread"

# Block clock pins
# The macro tree reaches the lanes' and memories' clock pins over long
# branches, and in r07 one buf_16 drove two lane clk pins 700 and 800 um away
# (0.400 ns at slow). Where a level sets cts(block_reach), a block clock pin
# farther than that from its driver gets a buffer of its own beside the
# block's edge.
set beside 0
if {[info exists cts(block_reach)]} {
    set reach [expr {round($cts(block_reach) * 1000)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} {
                continue
            }
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach} {
                continue
            }
            # Just outside the edge that holds the pin
            if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
                set y [expr {[$box yMax] + 2000}]
            } else {
                set y [expr {[$box yMin] - 6000}]
            }
            # Block and pin names hold no brackets, so they serve as patterns
            set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            insert_buffer -buffer_cell $cts(block_buffer) -load_pins $load \
                -location [list [expr {$pin_x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clkblock_$beside -net_name clknet_block_$beside
            incr beside
        }
    }
}
puts "clock buffers added beside block clock pins: $beside"

# Clock ports
# The builder places its root buffers at the middle of their sinks, so the
# clock port drives the wire to them through the neighbour's cell that the SDC
# assumes. In the lane of r11 the root lay about 450 um from the clk port and
# its input reached 0.257 ns at slow. Where a level sets cts(port_buffer),
# each clock input port gets that buffer just inside the core beside it,
# which then drives the long wire.
set port_buffers 0
if {[info exists cts(port_buffer)]} {
    set core [$block getCoreArea]
    set inset 10000
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports {*}[get_ports -quiet [get_full_name $source]]
        }
    }
    foreach port [lsort -unique $ports] {
        set bterm [sta::sta_to_db_port $port]
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
        set net [get_nets [[$bterm getNet] getName]]
        insert_buffer -buffer_cell $cts(port_buffer) -net $net \
            -load_pins [get_pins -of_objects $net -filter "direction == input"] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkport_$port_buffers -net_name clknet_port_$port_buffers
        incr port_buffers
    }
}
puts "clock buffers added beside clock ports: $port_buffers"

# Long clock wires
# A trunk net whose load lies farther than cts(wire_reach) from its driver
# gets a repeater halfway, since in r10 a buf_16 reached a leaf buffer 1.2 mm
# away at 0.283 ns (slow). Loads within the reach stay on the driver.
set repeated 0
if {[info exists cts(wire_reach)]} {
    set reach [expr {round($cts(wire_reach) * 1000)}]
    set drivers {}
    foreach pattern {clkbuf_* delaybuf_* clksplit_* clkspan_* clkblock_* clkport_*} {
        lappend drivers {*}[get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == output"]
    }
    foreach driver $drivers {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set far {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far [list $x $y $pin]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set far_x [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 0}]] / double([llength $far])}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / double([llength $far])}]
        insert_buffer -buffer_cell $cts(block_buffer) -net [get_nets -of_objects $driver] \
            -load_pins [lmap entry $far {lindex $entry 2}] \
            -location [list [expr {($driver_x + $far_x) / 2000.0}] [expr {($driver_y + $far_y) / 2000.0}]] \
            -buffer_name clkrepeat_$repeated -net_name clknet_repeat_$repeated
        incr repeated
    }
}
puts "clock repeaters added on long trunk wires: $repeated"
detailed_placement

# Gated branch drivers
# The builder places the root buffer of a gated branch among its registers,
# while the gate stays beside its enable logic, and the gate's weak output
# then drives the wire between them. In r10 a gate 120 um from its root
# reached 0.280 ns at slow. Moving either cell did not hold, since the rows
# there are full and legalization took it 60 to 90 um away again, and a
# smaller root left 0.250 ns at a gate 210 um away. Once the cells are legal,
# a gate farther than cts(gate_reach) from its root gets a buffer of its own
# beside it, which drives the long wire instead.
set gate_buffers 0
if {[info exists cts(gate_reach)]} {
    set reach [expr {round($cts(gate_reach) * 1000)}]
    set gates {}
    foreach master $cts(gate_cells) {
        lappend gates {*}[get_cells -quiet -filter "ref_name == $master" *]
    }
    foreach output [get_pins -quiet -of_objects $gates -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {[llength $net] == 0} {
            continue
        }
        lassign [[sta::sta_to_db_pin $output] getAvgXY] found gate_x gate_y
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set far 0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }
        insert_buffer -buffer_cell $cts(gate_buffer) -net $net -load_pins $loads \
            -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
            -buffer_name clkgate_$gate_buffers -net_name clknet_gate_$gate_buffers
        incr gate_buffers
    }
}
puts "clock gates given a buffer beside them: $gate_buffers"
if {$gate_buffers > 0} {
    detailed_placement
}

# Port budgets follow the tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives
# every port delay a reference pin at the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree
tee -file $reports/cts_skew.txt -quiet {report_clock_skew -digits 3}
tee -file $reports/cts_latency.txt -quiet {report_clock_latency -digits 3}

# Setup and hold repair
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
if {[info exists cts(memory_hold_slack)]} {
    delay_memory_inputs memory_hold_cts
}
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(hold_setup_margin) \
    -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/cts_$net.rpt
}
save_checkpoint 4_cts
