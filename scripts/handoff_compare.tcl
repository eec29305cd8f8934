# Port timing of the routed top against its Liberty model, at slow and fast
#
#   [HANDOFF_MODE=shift] sta -no_init -exit scripts/handoff_compare.tcl
#
# The routed top and the one-cell wrapper of the model both name a design
# fec_top, so each is timed in an sta session of its own, and this session
# only collects their figures.

set handoff [expr {[info exists env(HANDOFF_DIR)] ? $env(HANDOFF_DIR) : "build/handoff"}]
set mode [expr {[info exists env(HANDOFF_MODE)] ? $env(HANDOFF_MODE) : "func"}]
set corners {slow fast}
set sdc $handoff/model_sdc/$mode/fec_top.$mode.sdc
if {[info exists env(COMPARE_SDC)]} {
    set sdc $env(COMPARE_SDC)
}

# Port figures of the linked design
# Every figure counts from the clock edge at the port. An input's setup is
# the period less the latest arrival that meets setup, its hold the earliest
# arrival that meets hold. An output gives its arrival on the latest and the
# earliest path.
proc port_figure {port direction delay} {
    # Only paths between the port and a register of the block count, so an
    # input's paths to outputs and an output's paths from inputs are passed
    # over. A path is read at once, because the next search frees it
    # (signal 11).
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 50 -endpoint_path_count 50]
        set far endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 50 -endpoint_path_count 50]
        set far startpoint
    }
    foreach path $paths {
        if {[[get_property $path $far] is_top_level_port]} {
            continue
        }
        set clock [get_property $path startpoint_clock]
        set points [get_property $path points]
        set slack [get_property $path slack]
        if {$direction eq "output"} {
            set value [get_property [lindex $points end] arrival]
        } elseif {$delay eq "max"} {
            set value [expr {[get_property $clock period] - $slack - [get_property [lindex $points 0] arrival]}]
        } else {
            set value [expr {[get_property [lindex $points 0] arrival] - $slack}]
        }
        return [list [get_name $clock] $value]
    }
    return {}
}

proc port_figures {} {
    set figures {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        lassign [port_figure $port $direction max] max_clock max_value
        lassign [port_figure $port $direction min] min_clock min_value
        if {$max_clock eq "" && $min_clock eq ""} {
            continue
        }
        set clock [expr {$max_clock ne "" ? $max_clock : $min_clock}]
        dict set figures [get_full_name $port] [list $direction $clock $max_value $min_value]
    }
    return $figures
}

proc write_figures {path figures} {
    set channel [open $path w]
    puts $channel $figures
    close $channel
}

# Routed top: netlist, lane views, extracted parasitics
if {[info exists env(COMPARE_PART)] && $env(COMPARE_PART) eq "top"} {
    set corner $env(COMPARE_CORNER)
    source build/kit/kit.tcl
    foreach library [list $kit(cell_lib,$corner) {*}$kit(memory_lib,$corner) build/fec_lane/fec_lane_$corner.lib] {
        read_liberty $library
    }
    read_verilog build/fec_top/final.v
    link_design fec_top
    read_spef $handoff/fec_top_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    write_figures $env(COMPARE_OUTPUT) [port_figures]
    exit
}

# Model: one instance of the fec_top cell, its pins on ports of the same names
if {[info exists env(COMPARE_PART)] && $env(COMPARE_PART) eq "model"} {
    set corner $env(COMPARE_CORNER)
    source build/kit/kit.tcl
    read_liberty $kit(cell_lib,$corner)
    read_liberty $handoff/fec_top_${mode}_$corner.lib

    set channel [open build/fec_top/final.v]
    set netlist [read $channel]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
    set ports {}
    set lines {}
    set connections {}
    foreach {match direction range name} $declarations {
        lappend ports $name
        lappend lines "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper $handoff/compare/fec_top_wrapper_${mode}_$corner.v
    set channel [open $wrapper w]
    puts $channel "module fec_top_wrapper ([join $ports {, }]);"
    puts $channel [join $lines \n]
    puts $channel "    fec_top u_fec_top ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design fec_top_wrapper
    set ::clock_tree_built 1
    read_sdc $sdc
    write_figures $env(COMPARE_OUTPUT) [port_figures]
    exit
}

# Both views at each corner
file mkdir $handoff/compare
foreach corner $corners {
    foreach part {top model} {
        set output $handoff/compare/${mode}_${corner}_$part.txt
        set log $handoff/compare/${mode}_${corner}_$part.log
        set env(COMPARE_PART) $part
        set env(COMPARE_CORNER) $corner
        set env(COMPARE_OUTPUT) $output
        file delete $output
        if {[catch {exec sta -no_init -exit [info script] > $log 2>@1}] || ![file exists $output]} {
            error "$part at $corner failed, see $log"
        }
        set channel [open $output]
        set figures($corner,$part) [read $channel]
        close $channel
    }
}
unset env(COMPARE_PART)

# Side by side
proc ns {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.3f $value]
}

proc difference {model top} {
    if {$model eq "" || $top eq ""} {
        return -
    }
    return [format %+.3f [expr {$model - $top}]]
}

set report $handoff/compare/${mode}.txt
set channel [open $report w]
foreach corner $corners {
    set top $figures($corner,top)
    set model $figures($corner,model)
    puts $channel "$mode mode, $corner corner (ns; model less routed top in the last columns)"
    puts $channel [format "%-16s %-3s %-8s %8s %8s %8s %8s %8s %8s" port dir clock \
        top_max model_max diff_max top_min model_min diff_min]
    puts $channel "    inputs: max is setup, min is hold; outputs: max and min clock to output"
    set worst {}
    foreach name [lsort -dictionary [lsort -unique [concat [dict keys $top] [dict keys $model]]]] {
        lassign [expr {[dict exists $top $name] ? [dict get $top $name] : {}}] direction clock top_max top_min
        lassign [expr {[dict exists $model $name] ? [dict get $model $name] : {}}] model_direction model_clock model_max model_min
        if {$direction eq ""} {
            set direction $model_direction
            set clock $model_clock
        }
        set diff_max [difference $model_max $top_max]
        set diff_min [difference $model_min $top_min]
        puts $channel [format "%-16s %-3s %-8s %8s %8s %8s %8s %8s %8s" $name [string range $direction 0 2] $clock \
            [ns $top_max] [ns $model_max] $diff_max [ns $top_min] [ns $model_min] $diff_min]
        foreach {which value} [list max $diff_max min $diff_min] {
            set key "$direction $which"
            if {$value ne "-" && (![dict exists $worst $key] || abs($value) > abs([lindex [dict get $worst $key] 0]))} {
                dict set worst $key [list $value $name]
            }
        }
    }
    puts $channel ""
    dict for {key entry} $worst {
        puts $channel [format "largest difference, %-10s %8s at %s" $key {*}$entry]
    }
    puts $channel ""
}
close $channel

set channel [open $report]
puts -nonewline [read $channel]
close $channel
