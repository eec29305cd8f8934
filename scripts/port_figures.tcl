# Port timing figures of one level, routed or as its Liberty model
#
#   FIGURES_PART=routed|model FIGURES_LEVEL=fec_lane|fec_top FIGURES_CORNER=slow
#   FIGURES_SDC=... FIGURES_OUTPUT=... [FIGURES_LIBS="..."] [FIGURES_NETLIST=...]
#   [FIGURES_SPEF=...] [FIGURES_MODEL=... [FIGURES_MODEL_EARLY=...]]
#   sta -no_init -exit scripts/port_figures.tcl
#
# Every figure is a time after the launching clock edge at the clock port, so
# it does not depend on the port delays of the constraints:
#   setup     latest arrival at an input that meets setup (or its max delay)
#   hold      earliest arrival at an input that meets hold
#   max, min  latest and earliest arrival at an output
#   through   delay from an input to an output, for paths between ports
# An input has one figure for each clock that captures its paths, and an
# output one for each clock that launches them.

source build/kit/kit.tcl
set corner $env(FIGURES_CORNER)
set level $env(FIGURES_LEVEL)

foreach library [list $kit(cell_lib,$corner) {*}$kit(memory_lib,$corner)] {
    read_liberty $library
}
foreach library [expr {[info exists env(FIGURES_LIBS)] ? $env(FIGURES_LIBS) : {}}] {
    read_liberty $library
}

# Routed level: netlist and extracted parasitics
if {$env(FIGURES_PART) eq "routed"} {
    read_verilog $env(FIGURES_NETLIST)
    link_design $level
    read_spef $env(FIGURES_SPEF)
}

# Model: one instance of the level's cell, its pins on ports of the same names
# A late and an early library are read as the max and min views of one cell.
if {$env(FIGURES_PART) eq "model"} {
    if {[info exists env(FIGURES_MODEL_EARLY)]} {
        read_liberty -max $env(FIGURES_MODEL)
        read_liberty -min $env(FIGURES_MODEL_EARLY)
    } else {
        read_liberty $env(FIGURES_MODEL)
    }
    set channel [open $env(FIGURES_NETLIST)]
    set netlist [read $channel]
    close $channel
    set first [string first "\nmodule $level (" "\n$netlist"]
    if {$first < 0} {
        error "$env(FIGURES_NETLIST) holds no module $level"
    }
    set body [string range $netlist $first [string first endmodule $netlist $first]]
    set ports {}
    set lines {}
    set connections {}
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $body] {
        lappend ports $name
        lappend lines "    $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper [file rootname $env(FIGURES_OUTPUT)].v
    set channel [open $wrapper w]
    puts $channel "module ${level}_wrapper ([join $ports {, }]);"
    puts $channel [join $lines \n]
    puts $channel "    $level u_$level ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${level}_wrapper
}

set ::clock_tree_built 1
read_sdc $env(FIGURES_SDC)

# Figures of one port and one search
# A path is read at once, because the next search frees it (signal 11). Paths
# under a max delay share one group, and a view's pin holds the checks of
# both clocks, so each endpoint gives several paths.
proc add_figures {figures_name port direction delay transition} {
    upvar $figures_name figures
    set name [get_full_name $port]
    if {$direction eq "input"} {
        set paths [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 8]
    } else {
        set paths [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 8]
    }
    foreach path $paths {
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] arrival]
        set slack [get_property $path slack]
        set startpoint [get_property $path startpoint]
        set endpoint [get_property $path endpoint]
        set kind $delay
        if {$direction eq "input" && [$endpoint is_top_level_port]} {
            set key [list $name through:[get_full_name $endpoint] $kind $transition]
            set value [expr {$end - $start}]
        } elseif {$direction eq "output" && [$startpoint is_top_level_port]} {
            continue
        } elseif {$direction eq "input"} {
            set clock [get_property $path endpoint_clock]
            if {$clock eq "NULL" || $clock eq ""} {
                continue
            }
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            set key [list $name [get_name $clock] $kind $transition]
            set value [expr {$delay eq "max" ? $start + $slack : $start - $slack}]
        } else {
            set key [list $name [get_name [get_property $path startpoint_clock]] $kind $transition]
            set value $end
        }

        # Keep the worst figure of each key
        if {[dict exists $figures $key]} {
            set old [dict get $figures $key]
            set worse [dict get {setup < hold > max > min <} $kind]
            if {![expr "\$value $worse \$old"]} {
                continue
            }
        }
        dict set figures $key $value
    }
}

set figures {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    foreach delay {max min} {
        foreach transition {rise fall} {
            add_figures figures $port $direction $delay $transition
        }
    }
}

set channel [open $env(FIGURES_OUTPUT) w]
dict for {key value} $figures {
    puts $channel [format "%s %.4f" $key $value]
}
close $channel
puts "[dict size $figures] figures written to $env(FIGURES_OUTPUT)"
