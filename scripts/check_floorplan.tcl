# Floorplan and scan targets of a placed level, held against its flow settings

set level $env(FLOORPLAN_LEVEL)
set database $env(FLOORPLAN_DB)
set settings [expr {[info exists env(FLOORPLAN_SETTINGS)] ? $env(FLOORPLAN_SETTINGS) : "flow/$level.settings.tcl"}]
set limits [expr {[info exists env(FLOORPLAN_LIMITS)] ? $env(FLOORPLAN_LIMITS) : "signoff/$level.limits.toml"}]
set scan_database [expr {[info exists env(FLOORPLAN_SCAN_DB)] ? $env(FLOORPLAN_SCAN_DB) : $database}]
set pins_file [expr {[info exists env(FLOORPLAN_PINS)] ? $env(FLOORPLAN_PINS) : "flow/$level.pins.tcl"}]

# Targets of the specification
array set target_utilization {fec_lane 0.54 fec_top 0.52}
# Utilization is judged after scan replacement, before placement adds buffers.
# Rounding the core to whole rows moves it by well under this many points.
set utilization_tolerance 1.0
set channel_limit 40.0
set outline_ratio {1.8 2.2}

set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "ok   $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_area {box} {
    lassign [box_um $box] x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Own standard cells (no fill, tap or decap) and own memories over the core less hardened partitions
proc utilization_of {block} {
    set cells 0.0
    set memories 0.0
    set partitions 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[string match RM_IHPSG13_* [$master getName]]} {
                set memories [expr {$memories + [box_area [$inst getBBox]]}]
            } else {
                set partitions [expr {$partitions + [box_area [$inst getBBox]]}]
            }
        } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match sg13g2_decap* [$master getName]]} {
            set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set core [box_area [$block getCoreArea]]
    return [list [expr {($cells + $memories) / ($core - $partitions)}] $cells $memories $core $partitions]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Edge of the die that a port's pin touches
proc port_edge {bterm die} {
    lassign $die left bottom right top
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lassign [box_um $shape] x0 y0 x1 y1
            if {abs($y1 - $top) < 0.01} {
                lappend edges north
            } elseif {abs($y0 - $bottom) < 0.01} {
                lappend edges south
            } elseif {abs($x0 - $left) < 0.01} {
                lappend edges west
            } elseif {abs($x1 - $right) < 0.01} {
                lappend edges east
            } else {
                lappend edges inside
            }
        }
    }
    if {[llength [lsort -unique $edges]] == 1} {
        return [lindex $edges 0]
    }
    return [expr {[llength $edges] ? "split" : "unplaced"}]
}

proc port_center {bterm} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lassign [box_um $shape] x0 y0 x1 y1
            set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
            set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
            incr count
        }
    }
    return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {0.0 0.0}}]
}

proc port_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Port bits in the order of the groups
# This repeats ordered_ports of flow/common.tcl on the database's port names,
# because that file sets up a flow stage when it is sourced.
proc ordered_bits {groups names} {
    set ordered {}
    foreach group $groups {
        set matched {}
        foreach pattern $group {
            foreach name $names {
                regexp {^[^\[]*} $name base
                if {$base eq $pattern || ([string index $pattern end] eq "_" && [string match ${pattern}* $name])} {
                    lappend matched $name
                }
            }
        }
        set keyed [lmap name [lsort -unique $matched] {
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

# Signal pins of a placed macro, as boxes in microns
proc signal_pin_boxes {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK ANALOG}} {
            continue
        }
        lappend boxes [box_um [$iterm getBBox]]
    }
    return $boxes
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    return [$layer getRoutingLevel]
}

# Highest layer of a range such as Metal2-Metal5
proc range_top {range} {
    return [lindex [split $range -] end]
}

# Inputs
source $settings
read_db $database
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
    error "$database has [$block getDbUnitsPerMicron] database units per micron, not 1000"
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
puts "floorplan check of $level on $database with $settings"

set limits_file [open $limits]
set limits_text [read $limits_file]
close $limits_file
if {![regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer_limit]} {
    error "$limits gives no top_layer under \[routing\]"
}

# Instances by kind
set cells {}
set memories {}
set partitions {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        if {[string match RM_IHPSG13_* [$master getName]]} {
            lappend memories $inst
        } else {
            lappend partitions $inst
        }
        continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    lappend cells $inst
    set pins [lmap mterm [$master getMTerms] {$mterm getName}]
    if {"CLK" in $pins && "Q" in $pins && ("SCD" ni $pins || "SCE" ni $pins)} {
        lappend plain_flops $inst
    }
}
puts "[llength $cells] standard cells, [llength $memories] memories, [llength $partitions] hardened partitions"

# Placement
set unplaced {}
foreach inst [concat $cells $memories $partitions] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
result [expr {[llength $unplaced] == 0}] placed \
    [expr {[llength $unplaced] ? "[llength $unplaced] instances are not placed, such as [lindex $unplaced 0]" : "every instance is placed"}]

# Utilization
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_database
lassign [utilization_of [[$scan_db getChip] getBlock]] utilization cell_area memory_area core_area partition_area
set wanted $target_utilization($level)
result [expr {abs($floorplan(utilization) - $wanted) < 1e-6}] utilization/setting \
    "floorplan(utilization) is $floorplan(utilization), the target $wanted"
result [expr {abs(100.0 * ($utilization - $wanted)) <= $utilization_tolerance}] utilization \
    [format "%.2f%% on %s (cells %.0f um2, memories %.0f um2, core %.0f um2 less partitions %.0f um2), target %.0f%% within %.1f points" \
        [expr {100.0 * $utilization}] [file tail $scan_database] $cell_area $memory_area $core_area $partition_area \
        [expr {100.0 * $wanted}] $utilization_tolerance]
if {$scan_database ne $database} {
    puts [format "note: %.2f%% on %s, with what placement has added" [expr {100.0 * [lindex [utilization_of $block] 0]}] [file tail $database]]
}

# Scan replacement
result [expr {[llength $plain_flops] == 0}] scan/replaced \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] flops have no scan input, such as [[lindex $plain_flops 0] getName]" : "every flop is a scan flop"}]
puts "note: chains are stitched after placement and are traced by the scan shift simulation, not here"

# Cells on row sites, which only legalization gives
set row_origins [dict create]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict set row_origins [lindex $origin 1] [list [lindex $origin 0] [[$row getSite] getWidth]]
}
set off_grid 0
foreach cell $cells {
    lassign [$cell getLocation] x y
    if {![dict exists $row_origins $y]} {
        incr off_grid
        continue
    }
    lassign [dict get $row_origins $y] row_x site_width
    if {($x - $row_x) % $site_width != 0} {
        incr off_grid
    }
}
set legalized [expr {$off_grid == 0}]

# Macro keep-outs
# Rows are cut around each macro, and once cells are legalized none may stand in its halo.
set halo_of [dict create]
foreach inst $memories {
    dict set halo_of $inst $floorplan(memory_halo)
}
foreach inst $partitions {
    dict set halo_of $inst [expr {[info exists floorplan(lane_halo)] ? $floorplan(lane_halo) : $floorplan(memory_halo)}]
}
result [expr {$floorplan(memory_halo) > 0}] keepout/setting "floorplan(memory_halo) is $floorplan(memory_halo) um"
if {!$legalized} {
    puts "note: $off_grid cells are off the row sites, so cells in halos are counted but judged only after legalization"
}
dict for {inst halo} $halo_of {
    set zone [grow [box_um [$inst getBBox]] [expr {$halo - 0.01}]]
    set intruders {}
    foreach cell $cells {
        if {[overlaps $zone [box_um [$cell getBBox]]]} {
            lappend intruders [$cell getName]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        if {[overlaps $zone [box_um [$row getBBox]]]} {
            lappend rows [$row getName]
        }
    }
    set name [$inst getName]
    result [expr {[llength $rows] == 0 && ([llength $intruders] == 0 || !$legalized)}] keepout/$name \
        "[llength $rows] rows and [llength $intruders] cells within $halo um[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed/$name "placement status [$inst getPlacementStatus]"
}

# Macro orientation
# Every signal pin of a memory must lie on its south edge, whatever the orientation is called.
foreach inst $memories {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set astray 0
    foreach pin [signal_pin_boxes $inst] {
        if {abs([lindex $pin 1] - $y0) > 0.01} {
            incr astray
        }
    }
    result [expr {$astray == 0}] orientation/[$inst getName] "[$inst getOrient], $astray signal pins off the south edge"
}

# Ports
set signal_bterms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_bterms $bterm
    }
}
set signal_ports [llength $signal_bterms]

# The top's pin order
# The pins file is the one source of the order. Every port it names must stand
# on its edge, on that edge's layer, in exactly that order, and no other
# signal port may exist.
if {$level eq "fec_top"} {
    source $pins_file
    set names [lmap bterm $signal_bterms {$bterm getName}]
    set edge_of [dict create]
    foreach edge {north west} groups [list $north_pins $west_pins] {
        set missing {}
        foreach group $groups {
            if {[llength [ordered_bits [list $group] $names]] == 0} {
                lappend missing $group
            }
        }
        result [expr {[llength $missing] == 0}] ports/$edge/names \
            [expr {[llength $missing] ? "[llength $missing] of the names in $pins_file match no port, such as [lindex $missing 0]" : "every name in $pins_file matches a port"}]
        set order($edge) [ordered_bits $groups $names]
        foreach name $order($edge) {
            dict set edge_of $name $edge
        }
    }
}

set outside {}
foreach bterm $signal_bterms {
    set name [$bterm getName]
    set edge [port_edge $bterm $die]
    if {$level eq "fec_lane"} {
        set wanted_edge north
    } elseif {[dict exists $edge_of $name]} {
        set wanted_edge [dict get $edge_of $name]
    } else {
        lappend outside "$name on $edge, but not in [file tail $pins_file]"
        set wanted_edge $edge
    }
    if {$edge ne $wanted_edge} {
        lappend outside "$name on $edge, not $wanted_edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[layer_level $layer] > [layer_level $top_layer_limit]} {
                lappend outside "$name on $layer, above $top_layer_limit"
            }
        }
    }
}
result [expr {[llength $outside] == 0}] ports/sides \
    [expr {[llength $outside] ? "[llength $outside] misplaced, such as [lindex $outside 0]" : "$signal_ports signal ports on their edges and layers"}]

# Each edge's row, west to east on the north edge and south to north on the west edge
if {$level eq "fec_top"} {
    foreach edge {north west} axis {0 1} layer [list $floorplan(north_layer) $floorplan(west_layer)] {
        set row {}
        set off_layer {}
        foreach bterm $signal_bterms {
            if {[port_edge $bterm $die] ne $edge} {
                continue
            }
            lappend row [list [lindex [port_center $bterm] $axis] [$bterm getName]]
            if {[port_layers $bterm] ne [list $layer]} {
                lappend off_layer "[$bterm getName] on [join [port_layers $bterm] {, }]"
            }
        }
        set row [lsort -real -index 0 $row]
        set placed [lmap entry $row {lindex $entry 1}]
        set positions [lmap entry $row {lindex $entry 0}]

        set mismatch -1
        for {set index 0} {$index < max([llength $placed], [llength $order($edge)])} {incr index} {
            if {[lindex $placed $index] ne [lindex $order($edge) $index]} {
                set mismatch $index
                break
            }
        }
        set pitches {}
        for {set index 1} {$index < [llength $positions]} {incr index} {
            lappend pitches [format %.2f [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]]
        }
        set pitches [lsort -real -unique $pitches]
        set coordinate [expr {$axis ? "y" : "x"}]
        if {$mismatch >= 0} {
            set detail [format "pin %d of %d from the %s end is %s, %s has %s there" [expr {$mismatch + 1}] [llength $placed] \
                [expr {$axis ? "south" : "west"}] [expr {[lindex $placed $mismatch] eq "" ? "missing" : [lindex $placed $mismatch]}] \
                [file tail $pins_file] [expr {[lindex $order($edge) $mismatch] eq "" ? "none" : [lindex $order($edge) $mismatch]}]]
        } else {
            set detail [format "%d pins in the order of %s, %s from %.2f to %.2f um, pitch %s um" [llength $placed] \
                [file tail $pins_file] $coordinate [lindex $positions 0] [lindex $positions end] [join $pitches {, }]]
        }
        result [expr {$mismatch < 0 && [lindex $pitches 0] > 0}] ports/$edge/order $detail
        result [expr {[llength $off_layer] == 0}] ports/$edge/layer \
            [expr {[llength $off_layer] ? "[llength $off_layer] pins off $layer, such as [lindex $off_layer 0]" : "every pin on $layer"}]
    }
}

# Top level: corridor, lanes and outline
if {$level eq "fec_top"} {
    set banks [lsort -real -index 0 [lmap inst $memories {concat [box_um [$inst getBBox]] [list $inst]}]]
    set corridor {0 0}
    for {set index 1} {$index < [llength $banks]} {incr index} {
        set gap_left [lindex $banks [expr {$index - 1}] 2]
        set gap_right [lindex $banks $index 0]
        if {$gap_right - $gap_left > [lindex $corridor 1] - [lindex $corridor 0]} {
            set corridor [list $gap_left $gap_right]
        }
    }
    lassign $corridor corridor_left corridor_right
    set astray {}
    foreach bterm $signal_bterms {
        if {[dict exists $edge_of [$bterm getName]] && [dict get $edge_of [$bterm getName]] eq "north"} {
            set x [lindex [port_center $bterm] 0]
            if {$x < $corridor_left || $x > $corridor_right} {
                lappend astray [$bterm getName]
            }
        }
    }
    result [expr {[llength $astray] == 0 && $corridor_right > $corridor_left}] ports/corridor \
        [format "corridor %.1f to %.1f um, %d north pins outside it%s" $corridor_left $corridor_right [llength $astray] \
            [expr {[llength $astray] ? ", such as [lindex $astray 0]" : ""}]]

    set lanes [lsort -real -index 0 [lmap inst $partitions {concat [box_um [$inst getBBox]] [list $inst]}]]
    set widths {}
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        lappend widths [format %.2f [expr {[lindex $lanes $index 0] - [lindex $lanes [expr {$index - 1}] 2]}]]
    }
    set too_wide 0
    foreach width $widths {
        if {$width > $channel_limit || $width < 0} {
            incr too_wide
        }
    }
    result [expr {[llength $lanes] == 4 && $too_wide == 0}] channels \
        "[llength $lanes] lanes, channels of $widths um, at most $channel_limit"

    set middle [expr {($die_left + $die_right) / 2.0}]
    foreach entry $lanes {
        lassign $entry x0 y0 x1 y1 inst
        set pins [signal_pin_boxes $inst]
        set off_north 0
        set sum 0.0
        foreach pin $pins {
            if {abs([lindex $pin 3] - $y1) > 0.01} {
                incr off_north
            }
            set sum [expr {$sum + ([lindex $pin 0] + [lindex $pin 2]) / 2.0}]
        }
        set center [expr {($x0 + $x1) / 2.0}]
        set pin_center [expr {[llength $pins] ? $sum / [llength $pins] : $center}]
        set inward [expr {($center < $middle) == ($pin_center > $center)}]
        result [expr {$off_north == 0 && $inward && [llength $pins] > 0}] orientation/[$inst getName] \
            [format "%s, %d pins off the north edge, port corner at %.0f um with the die's middle at %.0f um" \
                [$inst getOrient] $off_north $pin_center $middle]
    }

    set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
    lassign $outline_ratio ratio_low ratio_high
    result [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] outline \
        [format "die %.0f x %.0f um, %.2f:1 (from %.1f to %.1f)" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $ratio $ratio_low $ratio_high]
}

# Routing layers
foreach kind {signal_layers clock_layers} {
    set highest [range_top $route($kind)]
    result [expr {[layer_level $highest] <= [layer_level $top_layer_limit]}] layers/$kind \
        "route($kind) is $route($kind), the limit $top_layer_limit"
}
set block_top [$block getMaxRoutingLayer]
result [expr {$block_top > 0 && $block_top <= [layer_level $top_layer_limit]}] layers/database \
    "the database routes up to level $block_top, $top_layer_limit is level [layer_level $top_layer_limit]"

puts "floorplan $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
