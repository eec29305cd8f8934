# Spare-cell groups of a placed or routed level, held against the plan in its settings

set level $env(SPARES_LEVEL)
set database $env(SPARES_DB)
set settings [expr {[info exists env(SPARES_SETTINGS)] ? $env(SPARES_SETTINGS) : "flow/$level.settings.tcl"}]
set list_path [expr {[info exists env(SPARES_LIST)] ? $env(SPARES_LIST) : "build/checks/spares/$level.txt"}]
set chains_path [expr {[info exists env(SPARES_CHAINS)] ? $env(SPARES_CHAINS) : "build/$level/reports/scan_chains.txt"}]
set kit_setup [expr {[info exists env(SPARES_KIT)] ? $env(SPARES_KIT) : "build/kit/kit.tcl"}]
set sdc_path [expr {[info exists env(SPARES_SDC)] ? $env(SPARES_SDC) : "constraints/$level.func.sdc"}]
set stage_list [expr {[info exists env(SPARES_STAGE_LIST)] ? $env(SPARES_STAGE_LIST) : "build/$level/reports/spares.txt"}]

set passed 0
set failed 0

# A failed item prints its first cases below its line, every case with SPARES_CASES=0
set case_limit [expr {[info exists env(SPARES_CASES)] ? $env(SPARES_CASES) : 10}]
proc result {ok name detail {cases {}}} {
    global passed failed case_limit
    if {$ok} {
        incr passed
        puts "ok   $name: $detail"
        return
    }
    incr failed
    puts "FAIL $name: $detail"
    set shown [expr {$case_limit > 0 ? min($case_limit, [llength $cases]) : [llength $cases]}]
    foreach case [lrange $cases 0 [expr {$shown - 1}]] {
        puts "     $case"
    }
    if {[llength $cases] > $shown} {
        puts "     and [expr {[llength $cases] - $shown}] more"
    }
}

proc finish {} {
    global level passed failed
    puts "spares $level: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc give_up {name detail} {
    result 0 $name $detail
    finish
}

proc counted {number noun} {
    return [expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}]
}

proc microns {value} {
    return [expr {$value / 1000.0}]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_text {point} {
    return [format "(%.1f, %.1f)" {*}$point]
}

proc is_iterm {object} {
    return [string match *_p_odb__dbITerm $object]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return $bterm
        }
    }
    return ""
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc signal_pins {master direction} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

proc has_pins {master names} {
    foreach name $names {
        if {[$master findMTerm $name] eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Settings
if {[catch {source $settings} message]} {
    give_up settings "cannot read $settings: $message"
}
set missing {}
foreach name {spare(prefix) spare(cells) spare(clock_gate) spare(clock_port) spare(tap) spare(tie_low) spare(tie_high)
              spare(tie_fanout) spare(reach) spare(radius) spare(min_width) floorplan(memory_halo)
              route(wire_rc_signal) route(wire_rc_clock)} {
    if {![info exists $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    give_up settings "$settings does not set [join $missing {, }]"
}
set prefix $spare(prefix)
set reach $spare(reach)
set radius $spare(radius)
set fanout $spare(tie_fanout)
set halo $floorplan(memory_halo)

# Database
if {[catch {read_db $database} message]} {
    give_up database "cannot read $database: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    give_up database "$database holds no block"
}
if {[$block getDbUnitsPerMicron] != 1000} {
    give_up database "$database has [$block getDbUnitsPerMicron] database units per micron, not 1000"
}
puts "spare check of $level on $database with $settings"

# The plan's group
# A name carries the cell without its library prefix (spare_07_nand2_2_1).
proc short_name {master_name} {
    regsub {^[^_]+_} $master_name {} short
    return $short
}

set wanted [dict create]
set master_of [dict create]
set flop_inputs 0
set gate_inputs 0
foreach {master_name count} $spare(cells) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        give_up settings "spare(cells) names $master_name, which the database does not hold"
    }
    set kind [short_name $master_name]
    dict set wanted $kind $count
    dict set master_of $kind $master_name
    set inputs [expr {$count * [llength [signal_pins $master INPUT]]}]
    if {[has_pins $master {CLK Q}]} {
        incr inputs -$count
        incr flop_inputs $inputs
    } else {
        incr gate_inputs $inputs
    }
}
# The clock gate's clock pin and the taps' inputs join the base, and the
# gate's other inputs are tied like a gate's
lassign $spare(clock_gate) clock_gate_master clock_gate_pin gated_pin flop_clock_pin enable_pin
lassign $spare(tap) tap_master tap_pin
foreach master_name [list $clock_gate_master $tap_master] {
    if {[$db findMaster $master_name] eq "NULL"} {
        give_up settings "$master_name is not in the database"
    }
}
set clock_gate [short_name $clock_gate_master]
set tap [short_name $tap_master]
dict set wanted $clock_gate 1
dict set master_of $clock_gate $clock_gate_master
dict set wanted $tap 2
dict set master_of $tap $tap_master
incr gate_inputs [expr {[llength [signal_pins [$db findMaster $clock_gate_master] INPUT]] - 2}]

proc joins_base {iterm} {
    global clock_gate_master clock_gate_pin gated_pin flop_clock_pin tap_master tap_pin
    set master [[$iterm getInst] getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    return [expr {($master_name eq $clock_gate_master && $pin in [list $clock_gate_pin $gated_pin])
        || ($master_name eq $tap_master && $pin eq $tap_pin)
        || ([has_pins $master {CLK Q}] && $pin eq $flop_clock_pin)}]
}

lassign $spare(tie_low) tie_low_master tie_low_pin
lassign $spare(tie_high) tie_high_master tie_high_pin
foreach master_name [list $tie_low_master $tie_high_master] {
    if {[$db findMaster $master_name] eq "NULL"} {
        give_up settings "the tie cell $master_name is not in the database"
    }
}
set tie_low [short_name $tie_low_master]
set tie_high [short_name $tie_high_master]
set flop_ties [expr {($flop_inputs + $fanout - 1) / $fanout}]
set gate_ties [expr {($gate_inputs + $fanout - 1) / $fanout}]
dict set wanted $tie_low [expr {$flop_ties + $gate_ties}]
dict set wanted $tie_high 1
dict set master_of $tie_low $tie_low_master
dict set master_of $tie_high $tie_high_master
set group_size 0
foreach count [dict values $wanted] {
    incr group_size $count
}

# Instances by kind
set macros {}
set logic {}
set spares [dict create]
set stray {}
set members [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string first $prefix $name] == 0} {
        dict set spares $name $inst
        if {![regexp "^[regsub -all {\W} $prefix {\\&}](\[0-9\]\[0-9\])_(.+)_(\[0-9\]+)\$" $name -> group kind index]} {
            lappend stray "$name does not read ${prefix}<group>_<cell>_<n>"
        } elseif {![dict exists $wanted $kind]} {
            lappend stray "$name is no kind of the plan"
        } elseif {[dict get $master_of $kind] ne $master_name} {
            lappend stray "$name is a $master_name"
        } else {
            dict lappend members $group $inst
        }
        continue
    }
    if {[$master getType] eq "CORE" && ![string match sg13g2_fill_* $master_name]
            && ![string match sg13g2_decap_* $master_name] && $master_name ne "sg13g2_antennanp"} {
        lappend logic $inst
    }
}
set groups [lsort [dict keys $members]]

proc kind_of {inst} {
    global prefix
    regsub {_[0-9]+$} [string range [$inst getName] [string length $prefix]+3 end] {} kind
    return $kind
}

proc group_of {inst} {
    global prefix
    return [string range [$inst getName] [string length $prefix] [string length $prefix]+1]
}

proc is_spare {inst} {
    global spares
    return [dict exists $spares [$inst getName]]
}

# Spare list
file mkdir [file dirname $list_path]
set channel [open $list_path w]
foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    lassign [$inst getLocation] x y
    set group [expr {[regexp "^[regsub -all {\W} $prefix {\\&}](\[0-9\]\[0-9\])_" $name -> number] ? $number : "-"}]
    puts $channel [format "%s %s %.3f %.3f %s %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] $group]
}
close $channel
puts "[dict size $spares] spares listed in $list_path"

# Plan's grid
# The logic area is cut into bands at every keep-out's lower and upper edge,
# and each band into the stretches between keep-outs.
set core_box [$block getCoreArea]
lassign [list [microns [$core_box xMin]] [microns [$core_box yMin]] [microns [$core_box xMax]] [microns [$core_box yMax]]] \
    core_left core_bottom core_right core_top
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max($core_left, [microns [$box xMin]] - $halo)}]
    set y0 [expr {max($core_bottom, [microns [$box yMin]] - $halo)}]
    set x1 [expr {min($core_right, [microns [$box xMax]] + $halo)}]
    set y1 [expr {min($core_top, [microns [$box yMax]] + $halo)}]
    if {$x1 > $x0 && $y1 > $y0} {
        lappend keepouts [list $x0 $y0 $x1 $y1 [$inst getName]]
    }
}

set edges [list $core_bottom $core_top]
foreach keepout $keepouts {
    lappend edges [lindex $keepout 1] [lindex $keepout 3]
}
set edges [lsort -real -unique $edges]
set rectangles {}
for {set band 1} {$band < [llength $edges]} {incr band} {
    set bottom [lindex $edges [expr {$band - 1}]]
    set top [lindex $edges $band]
    set blocked {}
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 < $top - 1e-6 && $y1 > $bottom + 1e-6} {
            lappend blocked [list $x0 $x1]
        }
    }
    set left $core_left
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span x0 x1
        if {$x0 > $left} {
            lappend rectangles [list $left $bottom $x0 $top]
        }
        set left [expr {max($left, $x1)}]
    }
    if {$core_right > $left} {
        lappend rectangles [list $left $bottom $core_right $top]
    }
}

# Fewest grid cells for which half a cell's width plus half its height stays
# within reach less radius. Where two grids have as many points, the one with
# more slack is taken, which for the lane's 960 x 1294 um rectangle is 4 x 5
# and not 5 x 4.
set span_limit [expr {$reach - $radius}]
set points {}
set grid_lines {}
foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width < $spare(min_width) || $height < $spare(min_width)} {
        continue
    }
    set best {}
    for {set columns 1} {$columns <= 1000} {incr columns} {
        set room [expr {$span_limit - $width / (2.0 * $columns)}]
        if {$room <= 0} {
            continue
        }
        set rows [expr {max(1, int(ceil($height / (2.0 * $room) - 1e-9)))}]
        set key [list [expr {$columns * $rows}] [expr {$width / (2.0 * $columns) + $height / (2.0 * $rows)}] $columns $rows]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0]
                || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1] - 1e-9)} {
            set best $key
        }
    }
    if {$best eq ""} {
        give_up place "spare(reach) less spare(radius) is $span_limit um, which leaves no grid"
    }
    lassign $best count half_span columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
    lappend grid_lines [format "%.0f x %.0f um at (%.1f, %.1f): %d x %d, half spans %.1f um" \
        $width $height $x0 $y0 $columns $rows $half_span]
}
set macro_counts [dict create]
foreach inst $macros {
    dict incr macro_counts [[$inst getMaster] getName]
}
puts "macros: [join [lmap {master count} $macro_counts {list $master $count}] {, }]"
puts "core ($core_left, $core_bottom) to ($core_right, $core_top), [llength $keepouts] keep-outs of $halo um around the macros"
foreach line $grid_lines {
    puts "grid: $line"
}
puts "grid: [llength $points] points in all"
if {[llength $points] == 0} {
    give_up place "the logic area gives no rectangle of at least $spare(min_width) um"
}

# Group figures
set spare_count [dict size $spares]
set group_cells [dict create]
set group_centroid [dict create]
foreach group $groups {
    set centres [lmap inst [dict get $members $group] {centre $inst}]
    dict set group_cells $group $centres
    set sum_x 0.0
    set sum_y 0.0
    foreach point $centres {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set group_centroid $group [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
}

# Tie roles
# A tie drives only flop pins or only gate pins. Its role is judged here, and
# the pins on it under inputs.
set tie_role [dict create]
dict for {name inst} $spares {
    if {[[$inst getMaster] getName] eq $tie_low_master} {
        set roles {}
        set iterm [$inst findITerm $tie_low_pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend roles [expr {[has_pins [[$load getInst] getMaster] {CLK Q}] ? "flop" : "gate"}]
                }
            }
        }
        set roles [lsort -unique $roles]
        dict set tie_role $name [expr {[llength $roles] == 1 ? [lindex $roles 0] : ([llength $roles] ? "mixed" : "none")}]
    }
}

# 1. Kinds
set problems $stray
if {$spare_count == 0} {
    lappend problems "no instance is named ${prefix}*"
}
foreach group $groups {
    set found [dict create]
    foreach inst [dict get $members $group] {
        dict incr found [kind_of $inst]
    }
    dict for {kind count} $wanted {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have != $count} {
            lappend problems "group $group has $have $kind, the plan $count"
        }
    }
    set roles [dict create flop 0 gate 0]
    foreach inst [dict get $members $group] {
        if {[kind_of $inst] eq $tie_low} {
            set role [dict get $tie_role [$inst getName]]
            if {$role in {flop gate}} {
                dict incr roles $role
            } else {
                lappend problems "[$inst getName] drives [expr {$role eq "none" ? "no pin" : "flop and gate pins"}]"
            }
        }
    }
    if {[dict get $roles flop] != $flop_ties || [dict get $roles gate] != $gate_ties} {
        lappend problems "group $group has [dict get $roles flop] flop ties and [dict get $roles gate] gate ties, the plan $flop_ties and $gate_ties"
    }
}
set numbers [lmap group $groups {scan $group %d}]
for {set number 0} {$number < [llength $groups]} {incr number} {
    if {[lindex $numbers $number] != $number} {
        lappend problems "groups are not numbered from 00 without gaps ([lindex $groups 0] to [lindex $groups end])"
        break
    }
}
if {[llength $groups] != [llength $points]} {
    lappend problems "[llength $groups] groups against [llength $points] grid points"
}
if {$spare_count == 0} {
    set detail "no spares in $database"
} elseif {[llength $problems]} {
    set detail "[counted [llength $problems] problem] in [counted [llength $groups] group]"
} else {
    set detail "[llength $groups] groups for [llength $points] grid points, each of [dict size $wanted] kinds and $group_size cells\
        ($flop_ties ties for $flop_inputs flop inputs, $gate_ties for $gate_inputs gate inputs, one $tie_high)"
}
result [expr {[llength $problems] == 0}] kinds $detail $problems

set kind_totals [dict create]
dict for {name inst} $spares {
    dict incr kind_totals [short_name [[$inst getMaster] getName]]
}
set totals {}
dict for {kind count} $wanted {
    lappend totals "$kind [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]"
}
dict for {kind count} $kind_totals {
    if {![dict exists $wanted $kind]} {
        lappend totals "$kind $count (not in the plan)"
    }
}
puts "spares by kind in $level: [join $totals {, }]"
puts "spare cells in $level: $spare_count"

# 2. Place
# Each group is matched to the grid point that holds all its cells most
# tightly, and no point may hold two groups.
set problems {}
set taken [dict create]
set worst_spread 0.0
set worst_group ""
foreach group $groups {
    set best ""
    set best_spread {}
    foreach point $points {
        set spread 0.0
        foreach cell [dict get $group_cells $group] {
            set spread [expr {max($spread, [distance $point $cell])}]
        }
        if {$best_spread eq "" || $spread < $best_spread} {
            set best $point
            set best_spread $spread
        }
    }
    if {$best_spread > $radius + 1e-6} {
        lappend problems [format "group %s reaches %.1f um from its nearest grid point %s, over %.1f" \
            $group $best_spread [place_text $best] $radius]
        continue
    }
    if {[dict exists $taken $best]} {
        lappend problems "groups [dict get $taken $best] and $group share the grid point [place_text $best]"
        continue
    }
    dict set taken $best $group
    if {$best_spread >= $worst_spread} {
        set worst_spread $best_spread
        set worst_group $group
    }
}
foreach point $points {
    if {![dict exists $taken $point]} {
        lappend problems "no group at the grid point [place_text $point]"
    }
}
foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend problems "$name is not placed"
    }
}
result [expr {[llength $problems] == 0 && $spare_count > 0}] place \
    [expr {$spare_count == 0 ? "no spares" : [llength $problems] ? "[counted [llength $problems] problem]" :
        [format "%d groups on %d grid points, worst cell %.1f um from its point (group %s), at most %.1f" \
            [llength $groups] [llength $points] $worst_spread $worst_group $radius]}] $problems

set intruders {}
dict for {name inst} $spares {
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1 macro
        if {$x0 < $kx1 - 0.005 && $kx0 < $x1 - 0.005 && $y0 < $ky1 - 0.005 && $ky0 < $y1 - 0.005} {
            lappend intruders "$name at [place_text [centre $inst]] in the keep-out of $macro"
        }
    }
}
result [expr {[llength $intruders] == 0 && $spare_count > 0}] place/keepout \
    [expr {$spare_count == 0 ? "no spares" : [llength $intruders] ? "[counted [llength $intruders] spare] in keep-outs" :
        "no spare within $halo um of [llength $keepouts] macros"}] $intruders

# 3. Inputs
set problems {}
set tie_nets 0
set most_loads 0
foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    set group [group_of $inst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tie_low_master} {
        set iterm [$inst findITerm $tie_low_pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            continue
        }
        incr tie_nets
        if {![regexp "^[regsub -all {\W} $prefix {\\&}]${group}_tie_\[0-9\]+\$" [$net getName]]} {
            lappend problems "$name drives [$net getName], not a net named ${prefix}${group}_tie_<n>"
        }
        set loads 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            incr loads
            set owner [$load getInst]
            if {![is_spare $owner] || [group_of $owner] ne $group || [[$owner getMaster] getName] in [list $tie_low_master $tie_high_master]} {
                lappend problems "[$net getName] of $name reaches [$owner getName]/[[$load getMTerm] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend problems "[$net getName] of $name reaches a port"
        }
        set most_loads [expr {max($most_loads, $loads)}]
        if {$loads > $fanout} {
            lappend problems "[$net getName] of $name has $loads loads, over $fanout"
        }
        continue
    }
    if {$master_name eq $tie_high_master} {
        continue
    }
    set flop [has_pins [$inst getMaster] {CLK Q}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [joins_base $iterm]} {
            continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "$pin is open"
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_iterm $driver]} {
            lappend problems "$pin is on [$net getName], which no tie cell drives"
            continue
        }
        set tie [$driver getInst]
        if {$master_name eq $clock_gate_master && [[$iterm getMTerm] getName] eq $enable_pin} {
            if {![is_spare $tie] || [[$tie getMaster] getName] ne $tie_high_master || [group_of $tie] ne $group} {
                lappend problems "$pin is on [$net getName], driven by [$tie getName], not the $tie_high of group $group"
            }
            continue
        }
        if {![is_spare $tie] || [[$tie getMaster] getName] ne $tie_low_master || [group_of $tie] ne $group} {
            lappend problems "$pin is on [$net getName], driven by [$tie getName], not a $tie_low of group $group"
        } elseif {[dict get $tie_role [$tie getName]] ne [expr {$flop ? "flop" : "gate"}]} {
            lappend problems "$pin shares [$tie getName] between flops and gates"
        }
    }
}

# Base pins on spare tie nets, whatever the net is called
dict for {name inst} $spares {
    if {[[$inst getMaster] getName] ne $tie_low_master} {
        continue
    }
    set iterm [$inst findITerm $tie_low_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach load [[$iterm getNet] getITerms] {
        if {![is_spare [$load getInst]]} {
            lappend problems "[[$load getInst] getName]/[[$load getMTerm] getName] of the base is on [[$iterm getNet] getName]"
        }
    }
}
set problems [lsort -unique $problems]
result [expr {[llength $problems] == 0 && $spare_count > 0}] inputs \
    [expr {$spare_count == 0 ? "no spares" : [llength $problems] ? "[counted [llength $problems] problem]" :
        "every spare input but the clock gates' clock and the taps' inputs on a tie of its own group (the gates' enable on its tiehi), $tie_nets tie nets of at most $most_loads loads (limit $fanout), no base pin on them"}] $problems

# 4. Outputs
set problems {}
set outputs 0
dict for {name inst} $spares {
    if {[[$inst getMaster] getName] eq $tie_low_master} {
        continue
    }
    if {[[$inst getMaster] getName] eq $tie_high_master} {
        set net [[$inst findITerm $tie_high_pin] getNet]
        set loads [expr {$net eq "NULL" ? {} : [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $tie_high_pin]]}]
        set own [format "%s%s_%s_0" $prefix [group_of $inst] $clock_gate]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne $own || [[[lindex $loads 0] getMTerm] getName] ne $enable_pin
                || ($net ne "NULL" && [$net getBTermCount] > 0)} {
            lappend problems "$name drives [expr {$net eq "NULL" ? "nothing" : [llength $loads]}] pins, not only $own/$enable_pin"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [joins_base $iterm]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
            lappend problems "$name/[[$iterm getMTerm] getName] drives [$net getName] with [expr {[$net getITermCount] - 1}] pins and [$net getBTermCount] ports"
        }
    }
}
result [expr {[llength $problems] == 0 && $spare_count > 0}] outputs \
    [expr {$spare_count == 0 ? "no spares" : [llength $problems] ? "[counted [llength $problems] output] not open" : "$outputs spare outputs open, each tiehi on its gate's enable only, the clock gates' outputs judged under clock"}] $problems

# 5. Scan
# A spare pin that shares a net with the base could be in a chain, so every
# net that a spare touches must hold spares only.
set problems {}
dict for {name inst} $spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [joins_base $iterm]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set base {}
        foreach other [$net getITerms] {
            if {![is_spare [$other getInst]]} {
                lappend base [$other getInst]
            }
        }
        if {[llength $base] || [$net getBTermCount]} {
            set example [expr {[llength $base] ? " ([[lindex $base 0] getName] among them)" : ""}]
            lappend problems "$name/[[$iterm getMTerm] getName] shares [$net getName] with\
                [counted [llength $base] "base pin"]$example and [counted [$net getBTermCount] port]"
        }
    }
}
if {[file exists $chains_path]} {
    set channel [open $chains_path]
    set chain_flops 0
    foreach line [split [read $channel] \n] {
        lassign [regexp -all -inline {\S+} $line] chain position flop
        if {$flop eq ""} {
            continue
        }
        incr chain_flops
        if {[string first $prefix $flop] == 0} {
            lappend problems "$flop is flop $position of chain $chain"
        }
    }
    close $channel
    set listing "$chain_flops flops in $chains_path, none a spare"
} else {
    set listing "no chain listing at $chains_path"
    lappend problems "the chain listing $chains_path is missing"
}
result [expr {[llength $problems] == 0 && $spare_count > 0}] scan \
    [expr {$spare_count == 0 ? "no spares" : [llength $problems] ? "[counted [llength $problems] problem]" : "no spare pin on a net of the base but the clock gates' and taps' inputs, $listing"}] $problems

# 6. Clock
# The timer's clock network comes from the level's own constraints, read with
# the slow cell library. Memories and lanes have no view here, since they end
# the network and lead nowhere else.
set problems {}
set typed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr typed
    foreach iterm [$net getITerms] {
        if {[is_spare [$iterm getInst]] && ![joins_base $iterm]} {
            lappend problems "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on the clock net [$net getName]"
        }
    }
}
if {[catch {
    source $kit_setup
    read_liberty $kit(cell_lib,slow)
    read_sdc $sdc_path
    set timer_nets [sta::find_all_clk_nets]
} message]} {
    result 0 clock "cannot trace the clock network with $kit_setup and $sdc_path: $message"
} else {
    set clock_nets [dict create]
    foreach net $timer_nets {
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[is_spare [$iterm getInst]] && ![joins_base $iterm]} {
                lappend problems "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is in the clock network on [$net getName]"
            }
        }
    }
    # Each group's clock gate is a sink of the core clock on a leaf: its net
    # is in the clock network, behind no clock gate, and drives no buffer
    set gate_nets 0
    dict for {name inst} $spares {
        if {[[$inst getMaster] getName] ne $clock_gate_master} {
            continue
        }
        set net [[$inst findITerm $clock_gate_pin] getNet]
        if {$net eq "NULL"} {
            lappend problems "$name/$clock_gate_pin is open"
            continue
        }
        if {![dict exists $clock_nets [$net getName]]} {
            lappend problems "$name/$clock_gate_pin is on [$net getName], outside the clock network"
            continue
        }
        set root $net
        while 1 {
            set driver [driver_of $root]
            if {$driver eq "" || ![is_iterm $driver]} {
                break
            }
            set source [$driver getInst]
            if {[[$source getMaster] findMTerm GCLK] ne "NULL"} {
                lappend problems "$name/$clock_gate_pin is behind the clock gate [$source getName]"
                break
            }
            set input [lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}] 0]
            if {$input eq ""} {
                break
            }
            set root $input
        }
        if {[llength [$root getBTerms]] == 0 || [[lindex [$root getBTerms] 0] getName] ne $spare(clock_port)} {
            lappend problems "$name/$clock_gate_pin is on [$net getName], which does not come from the port $spare(clock_port)"
        }
        incr gate_nets
    }

    # Each spare flop is clocked from its own group's gate, through tree
    # buffers at most
    set flops_clocked 0
    dict for {name inst} $spares {
        if {![has_pins [$inst getMaster] {CLK Q}]} {
            continue
        }
        set net [[$inst findITerm $flop_clock_pin] getNet]
        set source ""
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "" || ![is_iterm $driver]} {
                break
            }
            set source [$driver getInst]
            if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
                break
            }
            set net [[$source findITerm A] getNet]
        }
        set own [format "%s%s_%s_0" $prefix [group_of $inst] $clock_gate]
        if {$source eq "" || [$source getName] ne $own} {
            lappend problems "$name/$flop_clock_pin is clocked from [expr {$source eq "" ? "nothing" : [$source getName]}], not $own"
            continue
        }
        incr flops_clocked
    }
    set problems [lsort -unique $problems]
    result [expr {[llength $problems] == 0 && $spare_count > 0 && [llength $timer_nets] > 0}] clock \
        [expr {$spare_count == 0 ? "no spares; $typed nets of type CLOCK, [llength $timer_nets] in the timer's clock network" :
            [llength $timer_nets] == 0 ? "the timer finds no clock network with $sdc_path" :
            [llength $problems] ? "[counted [llength $problems] "spare pin"] on clock nets" :
            "$gate_nets clock gates on the tree of $spare(clock_port) behind no other gate, $flops_clocked flops clocked from their own group's gate, no other spare pin on $typed nets of type CLOCK or on [llength $timer_nets] nets of the timer's clock network"}] $problems
}

# 6b. Clock latency
# Once the tree is built, every spare flop's clock must arrive within the
# spread of the design's own flops on the same clock, widened by the SDC's
# hold uncertainty, at the slow corner with the flow's wire estimate
# (placement parasitics of flow/layer_rc.tcl).
set latency_margin 0.05
if {[info exists timer_nets] && $typed > 0} {
    if {[catch {
        source flow/layer_rc.tcl
        dict for {layer values} $layer_rc($level,slow) {
            set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
        }
        dict for {via values} $via_rc($level,slow) {
            set_layer_rc -via $via -resistance [dict get $values res]
        }
        set_wire_rc -signal -layers $route(wire_rc_signal)
        set_wire_rc -clock -layers $route(wire_rc_clock)
        estimate_parasitics -placement
        set_propagated_clock [all_clocks]
        set design_arrivals {}
        set spare_arrivals {}
        foreach pin [all_registers -clock [get_clocks $spare(clock_port)] -edge_triggered -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "-INF" || $arrival eq "INF"} {
                continue
            }
            if {[string first $prefix [get_full_name $pin]] == 0} {
                lappend spare_arrivals [list [get_full_name $pin] $arrival]
            } else {
                lappend design_arrivals $arrival
            }
        }
    } message]} {
        result 0 clock/latency "cannot time the clock tree: $message"
    } else {
        set flop_count 0
        dict for {name inst} $spares {
            if {[has_pins [$inst getMaster] {CLK Q}]} {
                incr flop_count
            }
        }
        set problems {}
        if {[llength $design_arrivals] == 0} {
            lappend problems "no design flop has a clock arrival"
        } else {
            set low [tcl::mathfunc::min {*}$design_arrivals]
            set high [tcl::mathfunc::max {*}$design_arrivals]
        }
        if {[llength $spare_arrivals] != $flop_count} {
            lappend problems "[llength $spare_arrivals] of $flop_count spare flops have a clock arrival"
        }
        set spare_low ""
        set spare_high ""
        foreach entry $spare_arrivals {
            lassign $entry pin arrival
            set spare_low [expr {$spare_low eq "" ? $arrival : min($spare_low, $arrival)}]
            set spare_high [expr {$spare_high eq "" ? $arrival : max($spare_high, $arrival)}]
            if {[llength $design_arrivals] && ($arrival < $low - $latency_margin - 1e-6
                    || $arrival > $high + $latency_margin + 1e-6)} {
                lappend problems [format "%s arrives at %.3f ns, outside the design's %.3f to %.3f ns and %.3f ns beyond" \
                    $pin $arrival $low $high $latency_margin]
            }
        }
        result [expr {[llength $problems] == 0 && $flop_count > 0}] clock/latency \
            [expr {[llength $problems] ? "[counted [llength $problems] problem]" :
                [format "%d spare flops at %.3f to %.3f ns, the design's %d flops of %s at %.3f to %.3f ns, margin %.3f (slow, placement estimate)" \
                    [llength $spare_arrivals] $spare_low $spare_high [llength $design_arrivals] $spare(clock_port) $low $high $latency_margin]}] $problems
    }
} elseif {[info exists env(SPARES_TREE)] && $env(SPARES_TREE)} {
    result 0 clock/latency "no clock tree in $database, which SPARES_TREE says is built"
} else {
    puts "note: clock/latency not judged, since no clock tree is built in $database"
}

# Group sites for reach and room
# Without groups the grid points stand in, so that the figures of a base
# without spares can still be read, and both items fail.
if {[llength $groups]} {
    set sites [lmap group $groups {list $group [dict get $group_centroid $group] [dict get $group_cells $group]}]
    set site_kind group
} else {
    set sites {}
    set number 0
    foreach point $points {
        lappend sites [list $number $point [list $point]]
        incr number
    }
    set site_kind "grid point"
}

# 7. Reach
# The farthest cell of a group from a point is found from the group's four
# diagonal extremes.
set extremes {}
foreach site $sites {
    set sums {}
    set differences {}
    foreach cell [lindex $site 2] {
        lappend sums [expr {[lindex $cell 0] + [lindex $cell 1]}]
        lappend differences [expr {[lindex $cell 0] - [lindex $cell 1]}]
    }
    lappend extremes [list [lindex $site 0] [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
set measured 0.0
set worst_cell ""
foreach inst $logic {
    lassign [centre $inst] x y
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    set nearest {}
    foreach extreme $extremes {
        lassign $extreme site sum_low sum_high difference_low difference_high
        set far [expr {max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference)}]
        if {$nearest eq "" || $far < $nearest} {
            set nearest $far
            set nearest_site $site
        }
    }
    if {$nearest > $measured} {
        set measured $nearest
        set worst_cell [list $inst [list $x $y] $nearest_site]
    }
}
if {$worst_cell eq ""} {
    result 0 reach "no logic cell in $database"
} else {
    lassign $worst_cell inst point site
    set detail [format "D measured %.1f um, at most %.1f, worst %s (%s) at %s from %s %s, over %d logic cells" \
        $measured $reach [$inst getName] [[$inst getMaster] getName] [place_text $point] $site_kind $site [llength $logic]]
    if {![llength $groups]} {
        set detail "no groups; $detail"
    }
    result [expr {$measured <= $reach + 1e-6 && [llength $groups] > 0}] reach $detail
}

# 8. Taps
# Tap 0 of each group is on the core reset and tap 1 on the scan enable. A
# net is followed back through buffers and hold delay cells to its root, and the core reset's and
# scan enable's roots are those of most of the design's RESET_B and SCE pins
# that no tie cell holds.
proc root_of {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_iterm $driver] || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
}

foreach {index pin} {0 RESET_B 1 SCE} {
    set roots [dict create]
    foreach inst $logic {
        if {![has_pins [$inst getMaster] [list CLK Q $pin]]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "" && [is_iterm $driver] && [[[$driver getInst] getMaster] getName] in [list $tie_low_master $tie_high_master]} {
            continue
        }
        dict incr roots [[root_of $net] getName]
    }
    set main ""
    dict for {name count} $roots {
        if {$main eq "" || $count > [dict get $roots $main]} {
            set main $name
        }
    }
    set problems {}
    set taps 0
    foreach group $groups {
        set name [format "%s%s_%s_%d" $prefix $group $tap $index]
        if {![dict exists $spares $name]} {
            lappend problems "$name is missing"
            continue
        }
        set net [[[dict get $spares $name] findITerm $tap_pin] getNet]
        if {$net eq "NULL"} {
            lappend problems "$name/$tap_pin is open"
            continue
        }
        set root [[root_of $net] getName]
        if {$root ne $main} {
            lappend problems "$name/$tap_pin is on [$net getName], whose root $root is not $main"
            continue
        }
        incr taps
    }
    set item [expr {$index == 0 ? "taps/reset" : "taps/scan_enable"}]
    if {$main eq ""} {
        result 0 $item "no design flop has $pin on a net"
        continue
    }
    result [expr {[llength $problems] == 0 && [llength $groups] > 0}] $item \
        [expr {[llength $problems] ? "[counted [llength $problems] problem]" :
            "$taps taps on the tree of $main, the root of [dict get $roots $main] of the design's $pin pins"}] $problems
}

# 9. Place as the spare stage left it
# The stage fixes every spare, so none may have moved since. The repair of the
# reset and scan-enable nets gives a tap it rewires the status PLACED again,
# so the place itself is compared.
set problems {}
if {![file exists $stage_list]} {
    result 0 place/stage "no spare list of the stage at $stage_list"
} else {
    set channel [open $stage_list]
    set listed 0
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [llength $line] < 5} {
            continue
        }
        lassign $line group name master x y
        incr listed
        if {![dict exists $spares $name]} {
            lappend problems "$name of the stage's list is not in the database"
            continue
        }
        set inst [dict get $spares $name]
        lassign [centre $inst] here_x here_y
        if {abs($here_x - $x) > 0.006 || abs($here_y - $y) > 0.006} {
            lappend problems [format "%s is at (%.2f, %.2f), the stage put it at (%.2f, %.2f)" $name $here_x $here_y $x $y]
        }
    }
    close $channel
    if {$listed != $spare_count} {
        lappend problems "the stage listed $listed spares, the database holds $spare_count"
    }
    result [expr {[llength $problems] == 0 && $spare_count > 0}] place/stage \
        [expr {[llength $problems] ? "[counted [llength $problems] problem]" : "all $listed spares where the stage fixed them ($stage_list)"}] $problems
}

finish
