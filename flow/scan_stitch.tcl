source flow/common.tcl
open_checkpoint 3_gpl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# A new cell goes where global placement left its neighbour, inside the core,
# and detailed placement legalizes it later
proc place_beside {inst location} {
    global core
    set x [expr {min(max([lindex $location 0], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([lindex $location 1], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_cell {master_name name location} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    place_beside $inst $location
    return $inst
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# Scan flops
# Every register cell with a scan data and a scan enable pin is a scan flop.
# Clock gates have a scan enable only, so they and the memories stay out.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    }
}

# Clock domains
set flop_clock [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set name [[sta::sta_to_db_inst $register] getName]
        if {![dict exists $scan_flops $name]} {
            continue
        }
        if {[dict exists $flop_clock $name]} {
            error "$name is clocked by both [dict get $flop_clock $name] and $clock_name"
        }
        dict set flop_clock $name $clock_name
    }
}
dict for {name inst} $scan_flops {
    if {![dict exists $flop_clock $name]} {
        error "$name has no clock"
    }
}

# Synchronizer pairs
# A first stage must be followed in its chain by its own second stage. If it
# ended a chain, or fed any other flop, the synchronizer would no longer be one.
set second_stage [dict create]
dict for {name inst} $scan_flops {
    if {![regexp {\.stage1(\$|$)} $name]} {
        continue
    }
    set loads {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_flops [[$load getInst] getName]]} {
            lappend loads [[$load getInst] getName]
        }
    }
    if {[llength $loads] != 1} {
        error "synchronizer first stage $name drives [llength $loads] flops"
    }
    if {[dict get $flop_clock [lindex $loads 0]] ne [dict get $flop_clock $name]} {
        error "synchronizer stages $name and [lindex $loads 0] are on different clocks"
    }
    dict set second_stage $name [lindex $loads 0]
}
set paired [dict values $second_stage]

# Ordering units, a single flop or a synchronizer pair, by clock
set units [dict create]
dict for {name inst} $scan_flops {
    if {$name in $paired} {
        continue
    }
    set flops [list $inst]
    if {[dict exists $second_stage $name]} {
        lappend flops [dict get $scan_flops [dict get $second_stage $name]]
    }
    dict lappend units [dict get $flop_clock $name] [list {*}[centre $inst] $flops]
}

# Chains
# A scan input that already reaches a hardened block (the top's lanes) starts a
# chain through that block, in the domain of the block's clock pin. Every other
# scan input starts a chain of its own, in the one domain that has no block.
set chains {}
set block_domains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set chain [dict create index $index scan_in [$bterm getName] scan_out "scan_out\[$index\]"]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set partition [$load getInst]
            set clock_net [[$partition findITerm clk] getNet]
            set domain ""
            foreach clock [all_clocks] {
                foreach source [get_property $clock sources] {
                    set port [$block findBTerm [get_full_name $source]]
                    if {$port ne "NULL" && [$port getNet] eq $clock_net} {
                        set domain [get_name $clock]
                    }
                }
            }
            if {$domain eq ""} {
                error "[$partition getName] clk is on no clock port"
            }
            dict set chain partition $partition
            dict set chain partition_pin $load
            dict set chain head $net
            dict set chain clock $domain
            dict set chain target [centre $load]
            lappend block_domains $domain
        }
    }
    lappend chains $chain
}

set free_domains [lmap domain [dict keys $units] {if {$domain in $block_domains} continue; set domain}]
set chains [lmap chain $chains {
    if {![dict exists $chain clock]} {
        if {[llength $free_domains] != 1} {
            error "[dict get $chain scan_in]: [llength $free_domains] domains without a block to choose from"
        }
        dict set chain clock [lindex $free_domains 0]
        dict set chain target [centre [$block findBTerm [dict get $chain scan_out]]]
    }
    set chain
}]

# Cut a domain's units, sorted west to east, into groups of the given sizes. A
# pair that would overrun a group trades places with the next single flop, so
# that the sizes stay exact.
proc cut_groups {units sizes} {
    set units [lsort -integer -index 0 $units]
    set groups {}
    foreach size $sizes {
        set group {}
        set count 0
        while {$count < $size} {
            set unit [lindex $units 0]
            if {$count + [llength [lindex $unit 2]] > $size} {
                set single [lsearch -exact [lmap unit $units {llength [lindex $unit 2]}] 1]
                if {$single < 0} {
                    error "no single flop left to balance a group"
                }
                set unit [lindex $units $single]
                set units [lreplace $units $single $single]
            } else {
                set units [lrange $units 1 end]
            }
            lappend group $unit
            incr count [llength [lindex $unit 2]]
        }
        lappend groups $group
    }
    return $groups
}

# Serpentine by columns, starting at the group's north-west corner. A group of
# n flops in a box W wide and H high costs about H for each of C columns plus
# W/3C for each hop across a column, which is least at C = sqrt(nW/3H). C is
# made even, so that the chain ends on the north edge where it began.
proc serpentine {group} {
    set xs [lmap unit $group {lindex $unit 0}]
    set ys [lmap unit $group {lindex $unit 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count 0
    foreach unit $group {
        incr count [llength [lindex $unit 2]]
    }
    set columns [expr {max(2, 2 * round(sqrt($count * $width / (3.0 * $height)) / 2))}]
    set keyed {}
    foreach unit $group {
        lassign $unit x y
        set column [expr {min($columns - 1, ($x - $west) * $columns / $width)}]
        set key [expr {$column % 2 == 0 ? -$y : $y}]
        lappend keyed [list $column $key $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $entry 2 2]
    }
    return $order
}

set tie_high [lindex $kit(tie_high) 0]
set tie_high_pin [lindex $kit(tie_high) 1]
lassign $kit(buffer) buffer_cell buffer_input buffer_output
set lockup_cell sg13g2_dllrq_1

set stitched {}
foreach domain [dict keys $units] {
    set members [lsort -command {apply {{a b} {
        expr {[lindex [dict get $a target] 0] - [lindex [dict get $b target] 0]}
    }}} [lmap chain $chains {if {[dict get $chain clock] ne $domain} continue; set chain}]]
    if {[llength $members] == 0} {
        error "no scan input for the $domain domain"
    }
    set total 0
    foreach unit [dict get $units $domain] {
        incr total [llength [lindex $unit 2]]
    }
    set count [llength $members]
    set sizes {}
    for {set i 0} {$i < $count} {incr i} {
        lappend sizes [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    }
    foreach chain $members group [cut_groups [dict get $units $domain] $sizes] {
        dict set chain flops [serpentine $group]
        lappend stitched $chain
    }
}

# Stitching
set summary {}
set listing {}
foreach chain [lsort -command {apply {{a b} {expr {[dict get $a index] - [dict get $b index]}}}} $stitched] {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    set last [lindex $flops end]

    # Head: the input buffer of a lane chain, or a new one at the port
    if {[dict exists $chain partition]} {
        [dict get $chain partition_pin] disconnect
        set previous [dict get $chain head]
        foreach driver [$previous getITerms] {
            if {[$driver isOutputSignal]} {
                set previous_location [centre [$driver getInst]]
            }
        }
    } else {
        set port [$block findBTerm [dict get $chain scan_in]]
        set buffer [new_cell $buffer_cell scan_in_buffer_$index [centre $port]]
        [$buffer findITerm $buffer_input] connect [$port getNet]
        set previous [new_net scan_in_buffered_$index]
        [$buffer findITerm $buffer_output] connect $previous
        set previous_location [centre $buffer]
    }

    set wire 0
    set position 0
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set wire [expr {$wire + [distance $previous_location [centre $flop]]}]
        set previous [[$flop findITerm Q] getNet]
        set previous_location [centre $flop]
        lappend listing [format "%d %d %s" $index $position [$flop getName]]
        incr position
    }

    # Tail: a lockup latch into the lane, or a new output buffer at the port.
    # The latch is open while the clock is low, so its output changes half a
    # period after the top's edge. The lane's flops, which the lane's own tree
    # clocks later, then cannot take the new bit in the same edge.
    if {[dict exists $chain partition]} {
        set lockup [new_cell $lockup_cell scan_lockup_$index [centre $last]]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set tie [new_cell $tie_high scan_lockup_tie_$index [centre $last]]
        set reset_net [new_net scan_lockup_reset_$index]
        [$tie findITerm $tie_high_pin] connect $reset_net
        [$lockup findITerm RESET_B] connect $reset_net
        set lockup_net [new_net scan_lockup_output_$index]
        [$lockup findITerm Q] connect $lockup_net
        [dict get $chain partition_pin] connect $lockup_net
        set wire [expr {$wire + [distance [centre $last] [dict get $chain target]]}]
        set tail "[[dict get $chain partition] getName]/[[[dict get $chain partition_pin] getMTerm] getName]"
    } else {
        set port [$block findBTerm [dict get $chain scan_out]]
        set port_net [$port getNet]
        foreach driver [$port_net getITerms] {
            set tie [$driver getInst]
            if {[[$tie getMaster] getName] ne [lindex $kit(tie_low) 0]} {
                error "[dict get $chain scan_out] is driven by [$tie getName], not by a tie cell"
            }
            $driver disconnect
            odb::dbInst_destroy $tie
        }
        set buffer [new_cell $buffer_cell scan_out_buffer_$index [centre $port]]
        [$buffer findITerm $buffer_input] connect $previous
        [$buffer findITerm $buffer_output] connect $port_net
        set wire [expr {$wire + [distance $previous_location [centre $port]]}]
        set tail [dict get $chain scan_out]
    }

    lappend summary [format "%-5d %-8s %6d %9.0f  %s -> %s" $index [dict get $chain clock] [llength $flops] \
        [expr {$wire / double([$block getDbUnitsPerMicron])}] [dict get $chain scan_in] $tail]
}

# Checks on the result
set problems {}
dict for {name inst} $scan_flops {
    set scan_data [[$inst findITerm SCD] getNet]
    if {$scan_data eq [[$inst findITerm Q] getNet]} {
        lappend problems "$name still holds its own output"
    }
}
foreach chain $stitched {
    set last [[lindex [dict get $chain flops] end] getName]
    if {[dict exists $second_stage $last]} {
        lappend problems "chain [dict get $chain index] ends on the synchronizer first stage $last"
    }
}
dict for {first second} $second_stage {
    set next [[[dict get $scan_flops $second] findITerm SCD] getNet]
    if {$next ne [[[dict get $scan_flops $first] findITerm Q] getNet]} {
        lappend problems "$first is not followed by its second stage $second"
    }
}
if {[llength $listing] != [dict size $scan_flops]} {
    lappend problems "[llength $listing] of [dict size $scan_flops] scan flops are in chains"
}

global_connect

set channel [open $reports/scan_stitch.txt w]
puts $channel [format "%-5s %-8s %6s %9s  %s" chain clock flops wire_um path]
puts $channel [join $summary \n]
puts $channel "synchronizer pairs kept together: [dict size $second_stage]"
close $channel
set channel [open $reports/scan_chains.txt w]
puts $channel [join $listing \n]
close $channel
puts [join $summary \n]
if {[llength $problems] > 0} {
    error [join $problems \n]
}

estimate_parasitics -placement
report_stage stitch
save_checkpoint 3_stitch
write_verilog $build/3_stitch.v
