# Clock-pin slew of one mode against its SDC's clock-path limit, at every corner

set database $env(CLOCK_SLEW_DB)
set mode $env(CLOCK_SLEW_MODE)
set report_path $env(CLOCK_SLEW_REPORT)
file mkdir [file dirname $report_path]

# Optional lists of CORNER=FILE words
proc corner_files {variable} {
    global env
    set files [dict create]
    if {[info exists env($variable)]} {
        foreach word $env($variable) {
            if {![regexp {^(slow|typ|fast)=(.+)$} $word -> corner path]} {
                error "$variable: '$word' is not CORNER=FILE"
            }
            if {![file exists $path]} {
                error "$variable: $path does not exist"
            }
            dict lappend files $corner $path
        }
    }
    return $files
}

set extra_liberty [corner_files CLOCK_SLEW_LIBERTY]
set spef [corner_files CLOCK_SLEW_SPEF]

# Kit views
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow typ fast}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
# The SRAM views give the fast corner at -55 C, against -40 C for the cells
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_db $database
set block [ord::get_db_block]

set macros {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        lappend macros [$master getName]
    }
}
set macros [lsort -unique $macros]

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
    set own [expr {[dict exists $extra_liberty $corner] ? [dict get $extra_liberty $corner] : {}}]
    foreach library $own {
        read_liberty -corner $corner $library
    }
    foreach macro $macros {
        set library $kit/sg13g2_sram/lib/${macro}_$memory_corner($corner).lib
        if {[file exists $library]} {
            read_liberty -corner $corner $library
        }
    }
}
foreach macro $macros {
    if {[llength [get_lib_cells -quiet */$macro]] < [llength $corners]} {
        error "macro $macro lacks a Liberty view at some corner"
    }
}

foreach sdc $env(CLOCK_SLEW_SDC) {
    read_sdc $sdc
}
# The SDC may leave clocks ideal, and an ideal clock's pins would report the
# clock's own transition instead of the tree's.
set_propagated_clock [all_clocks]

# Parasitics
if {[dict size $spef]} {
    foreach corner $corners {
        if {![dict exists $spef $corner]} {
            error "CLOCK_SLEW_SPEF has no $corner file"
        }
        read_spef -corner $corner [dict get $spef $corner]
    }
    set parasitics "extracted"
} else {
    set_wire_rc -signal -layer Metal2
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Clock-path limits as the timer holds them
set written [file rootname $report_path].sdc
write_sdc $written
array set limit {}

proc clock_path_limit {args} {
    global limit
    if {"-clock_path" ni $args} {
        return
    }
    set transitions {rise fall}
    if {"-rise" in $args} {
        set transitions rise
    } elseif {"-fall" in $args} {
        set transitions fall
    }
    set value [lindex $args end-1]
    foreach clock [lindex $args end] {
        set name [get_name $clock]
        foreach transition $transitions {
            if {![info exists limit($name,$transition)] || $value < $limit($name,$transition)} {
                set limit($name,$transition) $value
            }
        }
    }
}

set channel [open $written]
foreach line [split [read $channel] \n] {
    if {[regsub {^set_max_transition } $line {clock_path_limit } command]} {
        eval $command
    }
}
close $channel

set clocks {}
set unlimited {}
foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} {
        continue
    }
    set name [get_name $clock]
    lappend clocks $clock
    if {![info exists limit($name,rise)] || ![info exists limit($name,fall)]} {
        lappend unlimited $name
    }
}
if {![llength $clocks]} {
    puts "FAIL: the SDC of mode $mode defines no clock with a source"
    exit 1
}
if {[llength $unlimited]} {
    puts "FAIL: no clock-path slew limit set for [join $unlimited {, }] in mode $mode"
    exit 1
}

# Clock networks
# Each network is traced from its sources through wires and combinational
# arcs, which covers buffers, inverters, muxes and the clock gate's CLK to
# GCLK. Register and macro clock pins end it. Arcs that the mode's case
# analysis or set_disable_timing switches off are not followed, so a test
# clock stops at its mux in functional mode.
array set pin_clocks {}
array set pin_object {}

foreach clock $clocks {
    set name [get_name $clock]
    set pending [get_property $clock sources]
    array unset seen
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set pin_name [get_full_name $pin]
        if {[info exists seen($pin_name)]} {
            continue
        }
        set seen($pin_name) 1
        set pin_object($pin_name) $pin
        lappend pin_clocks($pin_name) $name
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational}} {
                    continue
                }
                if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]} {
                    continue
                }
                lappend pending [$edge to_pin]
            }
            $edges finish
        }
    }
}

# Slew at every pin
set channel [open $report_path w]
puts $channel "# mode $mode, parasitics $parasitics"
puts $channel [format "%-6s %-9s %-9s %-5s %s" corner slew_ns limit_ns state "pin (clocks)"]
set over_total 0

foreach corner $corners {
    set scene [sta::find_scene $corner]
    set count 0
    set over 0
    set worst_margin {}
    set worst ""
    foreach pin_name [lsort [array names pin_clocks]] {
        set pin $pin_object($pin_name)
        set names [lsort -unique $pin_clocks($pin_name)]
        set margin {}
        foreach transition {rise fall} {
            set bound {}
            foreach name $names {
                if {$bound eq "" || $limit($name,$transition) < $bound} {
                    set bound $limit($name,$transition)
                }
            }
            foreach vertex [$pin vertices] {
                set slew [$vertex slew_scenes_string $transition $scene max 0 6]
                if {$margin eq "" || $bound - $slew < $margin} {
                    set margin [expr {$bound - $slew}]
                    set pin_slew $slew
                    set pin_limit $bound
                }
            }
        }
        incr count
        set state ok
        if {$margin < 0} {
            set state OVER
            incr over
        }
        puts $channel [format "%-6s %-9.4f %-9.4f %-5s %s (%s)" $corner $pin_slew $pin_limit $state $pin_name [join $names ,]]
        if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst [format "%.4f ns at %s against %.4f" $pin_slew $pin_name $pin_limit]
        }
    }
    puts "mode $mode, corner $corner: $count clock pins, worst $worst, $over over"
    incr over_total $over
}
close $channel

puts "parasitics $parasitics; every pin in $report_path"
if {$over_total} {
    puts "FAIL: $over_total clock pins over the clock-path slew limit in mode $mode"
    exit 1
}
puts "PASS: clock-pin slew within the limit in mode $mode"
