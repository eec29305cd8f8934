source flow/common.tcl
open_checkpoint 3_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Keep-outs
# Every macro with its halo, clipped to the core
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo $floorplan(memory_halo)
    lappend keepouts [list \
        [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]]
}

# Logic area
# Bands between the keep-outs' y edges, and in each band the x intervals that
# no keep-out covers
set edges [list $core_y0 $core_y1]
foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    lappend edges $y0 $y1
}
set edges [lsort -real -unique $edges]
set rectangles {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    if {$y1 - $y0 < $spare(min_width)} {
        continue
    }
    set blocked {}
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 < $y1 && $ky1 > $y0} {
            lappend blocked [list $kx0 $kx1]
        }
    }
    set x $core_x0
    foreach interval [lsort -real -index 0 $blocked] {
        lassign $interval kx0 kx1
        if {$kx0 - $x >= $spare(min_width)} {
            lappend rectangles [list $x $y0 $kx0 $y1]
        }
        set x [expr {max($x, $kx1)}]
    }
    if {$core_x1 - $x >= $spare(min_width)} {
        lappend rectangles [list $x $y0 $core_x1 $y1]
    }
}

# Grid
# A group's cells lie within spare(radius) of its point, so a grid cell's half
# width plus half height may take the rest of the reach. Each rectangle takes
# the fewest points, and of equal counts the one with the shorter worst case.
set budget [expr {$spare(reach) - $spare(radius)}]
set points {}
foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set rows 1} {$rows <= 100} {incr rows} {
        set half_height [expr {$height / (2.0 * $rows)}]
        if {$half_height >= $budget} {
            continue
        }
        set columns [expr {int(ceil($width / (2.0 * ($budget - $half_height)) - 1e-9))}]
        set worst [expr {$width / (2.0 * $columns) + $half_height}]
        set count [expr {$rows * $columns}]
        if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $worst < [lindex $best 3])} {
            set best [list $count $columns $rows $worst]
        }
    }
    if {$best eq ""} {
        error "rectangle $rectangle is too high for a reach of $spare(reach) um"
    }
    lassign $best count columns rows worst
    puts [format "logic area %.2f %.2f %.2f %.2f: %d x %d groups, worst %.1f um to a grid point" \
        $x0 $y0 $x1 $y1 $columns $rows $worst]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
}

# Group cells
# The flops come first, so that their ties are their own.
set group_cells {}
foreach {master count} $spare(cells) {
    for {set index 0} {$index < $count} {incr index} {
        lappend group_cells $master
    }
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# Ties the given pins, spare(tie_fanout) to a tie cell
proc tie_pins {group pins} {
    global block db spare tie_count
    set tie_master [$db findMaster [lindex $spare(tie_low) 0]]
    set tie_pin [lindex $spare(tie_low) 1]
    set created {}
    for {set first 0} {$first < [llength $pins]} {incr first $spare(tie_fanout)} {
        set name [format "%s%02d_tielo_%d" $spare(prefix) $group $tie_count]
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block [format "%s%02d_tie_%d" $spare(prefix) $group $tie_count]]
        [$tie findITerm $tie_pin] connect $net
        foreach pin [lrange $pins $first [expr {$first + $spare(tie_fanout) - 1}]] {
            lassign $pin inst name
            [$inst findITerm $name] connect $net
        }
        lappend created $tie
        incr tie_count
    }
    return $created
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_at {x y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    error "no placement row at ($x, $y)"
}
# Nets of the base
# The group's clock gate is a sink of the core clock, which the tree builder
# then balances with the other sinks. The taps put the core reset and the scan
# enable into every group. The reset and the scan enable are the nets with the
# most RESET_B and SCE pins of the design's flops.
proc busiest_net {pin_name} {
    global block spare
    set loads [dict create]
    foreach inst [$block getInsts] {
        if {[string match $spare(prefix)* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
            dict incr loads [$net getName]
        }
    }
    set best ""
    dict for {name count} $loads {
        if {$best eq "" || $count > [dict get $loads $best]} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "no flop has a $pin_name pin on a net"
    }
    return [root_net [$block findNet $best]]
}

# Back through the buffers that placement put in, up to the net that the
# source drives, or the port buffer's output
proc root_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
            return $net
        }
        set net $input
    }
}
set clock_net [[$block findBTerm $spare(clock_port)] getNet]
set tap_nets [list [busiest_net RESET_B] [busiest_net SCE]]
foreach net [concat $clock_net $tap_nets] {
    puts "spares join [$net getName] ([llength [$net getITerms]] pins)"
}

set groups {}
set group 0
foreach point $points {
    lassign $point point_x point_y
    set cells {}
    set kind_index [dict create]
    set flop_pins {}
    set gate_pins {}
    foreach master_name $group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cell $master_name is not in the library"
        }
        set kind [string map {sg13g2_ {}} $master_name]
        dict incr kind_index $kind
        set inst [odb::dbInst_create $block $master \
            [format "%s%02d_%s_%d" $spare(prefix) $group $kind [expr {[dict get $kind_index $kind] - 1}]]]
        foreach pin [input_pins $master] {
            if {[$master findMTerm SCD] ne "NULL"} {
                if {$pin ne [lindex $spare(clock_gate) 3]} {
                    lappend flop_pins [list $inst $pin]
                }
            } else {
                lappend gate_pins [list $inst $pin]
            }
        }
        lappend cells $inst
    }
    lassign $spare(clock_gate) master_name clock_pin gated_pin flop_clock_pin enable_pin
    set gate [odb::dbInst_create $block [$db findMaster $master_name] \
        [format "%s%02d_%s_0" $spare(prefix) $group [string map {sg13g2_ {}} $master_name]]]
    [$gate findITerm $clock_pin] connect $clock_net
    set gated_net [odb::dbNet_create $block [format "%s%02d_clock" $spare(prefix) $group]]
    [$gate findITerm $gated_pin] connect $gated_net
    foreach inst $cells {
        if {[$inst findITerm $flop_clock_pin] ne "NULL"} {
            [$inst findITerm $flop_clock_pin] connect $gated_net
        }
    }
    foreach pin [input_pins [$gate getMaster]] {
        if {$pin ni [list $clock_pin $enable_pin]} {
            lappend gate_pins [list $gate $pin]
        }
    }
    lappend cells $gate
    lassign $spare(tap) master_name tap_pin
    foreach net $tap_nets index {0 1} {
        set tap [odb::dbInst_create $block [$db findMaster $master_name] \
            [format "%s%02d_%s_%d" $spare(prefix) $group [string map {sg13g2_ {}} $master_name] $index]]
        [$tap findITerm $tap_pin] connect $net
        lappend cells $tap
    }

    set tie_count 0
    lappend cells {*}[tie_pins $group $flop_pins] {*}[tie_pins $group $gate_pins]
    set high [odb::dbInst_create $block [$db findMaster [lindex $spare(tie_high) 0]] \
        [format "%s%02d_tiehi_0" $spare(prefix) $group]]
    set high_net [odb::dbNet_create $block [format "%s%02d_tie_high" $spare(prefix) $group]]
    [$high findITerm [lindex $spare(tie_high) 1]] connect $high_net
    [$gate findITerm $enable_pin] connect $high_net
    lappend cells $high

    # Square block on the rows at the point
    # The spares are fixed on legal sites first, so that the legalizer moves
    # the logic around them and the group stays whole.
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set rows [expr {max(1, int(round(sqrt(double($total) * $row_height) / $row_height)))}]
    set row_width [expr {int(ceil(double($total) / $rows / $site_width)) * $site_width + 2 * $site_width}]
    set left [expr {int(round(($point_x * $dbu - $row_width / 2.0) / $site_width)) * $site_width}]
    set bottom [expr {int(round(($point_y * $dbu - $rows * $row_height / 2.0) / $row_height)) * $row_height}]
    set x $left
    set row 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $left + $row_width} {
            set x $left
            incr row
        }
        set y [expr {$bottom + $row * $row_height}]
        set placement_row [row_at $x $y]
        set origin [lindex [$placement_row getOrigin] 0]
        $inst setOrient [$placement_row getOrient]
        $inst setLocation [expr {$origin + (($x - $origin) / $site_width) * $site_width}] $y
        $inst setPlacementStatus FIRM
        incr x $width
    }
    lappend groups [list $group $point_x $point_y $cells]
    incr group
}
global_connect

# Repair keeps off the spares
# Supplies are connected first, since global_connect skips a dont_touch cell.
# The flops, the clock gate and the taps stay free, because the tree builder
# and the repair of the reset and scan-enable nets reconnect their inputs.
foreach entry $groups {
    foreach inst [lindex $entry 3] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] eq "NULL" && [$master getName] ni [list [lindex $spare(clock_gate) 0] [lindex $spare(tap) 0]]} {
            $inst setDoNotTouch 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$master getName] ne [lindex $spare(clock_gate) 0]} {
                $net setDoNotTouch 1
            }
        }
    }
}
detailed_placement
check_placement -verbose

# Groups as placed
# Every cell must lie within spare(radius) of its point, and the spares stay
# where they are through the later legalizations.
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set channel [open $reports/spares.txt w]
puts $channel "# group instance cell x_um y_um"
set spare_names [dict create]
set reach_terms {}
set worst_radius 0.0
foreach entry $groups {
    lassign $entry group point_x point_y cells
    set sums {}
    set differences {}
    foreach inst $cells {
        lassign [centre $inst] x y
        set radius [expr {abs($x - $point_x) + abs($y - $point_y)}]
        set worst_radius [expr {max($worst_radius, $radius)}]
        if {$radius > $spare(radius)} {
            error [format "%s lies %.1f um from its grid point (%.1f, %.1f)" [$inst getName] $radius $point_x $point_y]
        }
        dict set spare_names [$inst getName] 1
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
        puts $channel [format "%02d %s %s %.2f %.2f" $group [$inst getName] [[$inst getMaster] getName] $x $y]
    }
    lappend reach_terms [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
close $channel

# Reach
# The distance from a logic cell to a group is the distance to the group's
# farthest cell, found from the extremes of x + y and x - y.
set reach 0.0
set farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $spare_names [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set nearest Inf
    foreach terms $reach_terms {
        lassign $terms sum_min sum_max difference_min difference_max
        set distance [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
        set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
    }
}
set channel [open $reports/spares.reach.txt w]
puts $channel "groups [llength $groups]"
puts $channel "spare_cells [dict size $spare_names]"
puts $channel [format "group_radius_um %.1f" $worst_radius]
puts $channel [format "reach_um %.1f" $reach]
puts $channel "farthest_cell $farthest"
close $channel
if {$reach > $spare(reach)} {
    error [format "%s is %.1f um from its nearest whole group, over the reach of %.1f um" $farthest $reach $spare(reach)]
}

estimate_parasitics -placement
report_stage spares
save_checkpoint 3_spares
