# Antenna figures of the loaded block written into its abstract

# Area of a union of rectangles {x0 y0 x1 y1}, in the same units squared
proc union_area {rects} {
    set edges [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
    set area 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 > $left || $x1 < $right} continue
            list $y0 $y1
        }]]
        set covered 0
        set reach -inf
        foreach span $spans {
            lassign $span bottom top
            if {$bottom > $reach} {
                set start $bottom
            } else {
                set start $reach
            }
            if {$top > $start} {
                incr covered [expr {$top - $start}]
                set reach $top
            }
        }
        set area [expr {$area + wide($covered) * ($right - $left)}]
    }
    return $area
}

proc antenna_figures {abstract} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # Pin figures of the masters in use
    # The odb API gives the gate and diffusion areas to Tcl only through LEF,
    # so each library in use is written out and read back. A pin listed on
    # two layers counts once, at its larger figure, as in check_antennas.
    set libraries {}
    foreach inst [$block getInsts] {
        dict set libraries [[[$inst getMaster] getLib] getName] 1
    }
    set dump $abstract.masters.[pid]
    foreach name [dict keys $libraries] {
        odb::write_lef [$db findLib $name] $dump
        set channel [open $dump]
        foreach line [split [read $channel] \n] {
            set words [regexp -all -inline {\S+} $line]
            switch [lindex $words 0] {
                MACRO {set master [lindex $words 1]}
                PIN {set pin [lindex $words 1]}
                ANTENNAGATEAREA {
                    set value [lindex $words 1]
                    set gate_area($master,$pin) [expr {[info exists gate_area($master,$pin)] ? max($gate_area($master,$pin), $value) : $value}]
                }
                ANTENNADIFFAREA {
                    set value [lindex $words 1]
                    set diff_area($master,$pin) [expr {[info exists diff_area($master,$pin)] ? max($diff_area($master,$pin), $value) : $value}]
                }
                ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
                    lappend partial($master,$pin) [lindex $words 3] [lindex $words 1]
                }
            }
        }
        close $channel
    }
    file delete $dump

    set channel [open $abstract]
    set text [read $channel]
    close $channel

    set output {}
    set pin {}
    foreach line [split $text \n] {
        if {[regexp {^MACRO } $line]} {
            lappend output "# Antenna figures: flow/antenna_figures.tcl from the routed block"
        }
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                file delete $abstract
                error "$abstract: pin $pin is not a port of [$block getName]"
            }
        }
        if {$pin eq "" || ![regexp {^    PORT$} $line] || [$bterm getSigType] in {POWER GROUND}} {
            lappend output $line
            continue
        }

        # A port left open inside the block gets no figures
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getITermCount] == 0} {
            puts "antenna figures: pin $pin is not connected inside [$block getName]"
            lappend output $line
            set pin {}
            continue
        }

        # Gates, diffusion and instance wiring on the net
        set gate 0.0
        set diffusion 0.0
        array unset area
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName],[[$iterm getMTerm] getName]
            if {[$iterm getIoType] in {INPUT INOUT} && [info exists gate_area($key)]} {
                set gate [expr {$gate + $gate_area($key)}]
            }
            if {[info exists diff_area($key)]} {
                set diffusion [expr {$diffusion + $diff_area($key)}]
            }
            if {[info exists partial($key)]} {
                foreach {layer value} $partial($key) {
                    set area($layer) [expr {[info exists area($layer)] ? $area($layer) + $value : $value}]
                }
            }
        }
        if {$gate == 0.0 && $diffusion == 0.0} {
            file delete $abstract
            error "$abstract: pin $pin reaches no gate and no diffusion in [$block getName]"
        }

        # Routed wire of the net, merged a layer at a time
        array unset shapes
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set iterator [odb::new_dbWirePathItr]
            set path [odb::new_dbWirePath]
            set path_shape [odb::new_dbWirePathShape]
            $iterator begin $wire
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    if {![$shape isVia]} {
                        lappend shapes([[$shape getTechLayer] getName]) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        continue
                    }
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set centre [$path_shape cget -point]
                    set x [$centre getX]
                    set y [$centre getY]
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {[$layer getType] ne "CUT"} {
                            lappend shapes([$layer getName]) [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                            continue
                        }
                        set cut [expr {[$box getDX] * [$box getDY] / double($micron * $micron)}]
                        set area([$layer getName]) [expr {[info exists area([$layer getName])] ? $area([$layer getName]) + $cut : $cut}]
                    }
                }
            }
            odb::delete_dbWirePathShape $path_shape
            odb::delete_dbWirePath $path
            odb::delete_dbWirePathItr $iterator

            # The path iterator skips the router's patches, and the decoder
            # gives their offsets to Tcl only as raw operands (opcode 14).
            set offsets {}
            for {set index 0} {$index < [$wire length]} {incr index} {
                if {([$wire getOpcode $index] & 31) == 14} {
                    lappend offsets [lmap operand {0 1 2 3} {$wire getData [expr {$index + $operand}]}]
                }
            }
            set decoder [odb::new_dbWireDecoder]
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y
                } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                    set offsets [lassign $offsets offset]
                    lassign $offset left bottom right top
                    lappend shapes([[$decoder getLayer] getName]) [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
                }
            }
            odb::delete_dbWireDecoder $decoder
        }
        foreach layer [array names shapes] {
            set merged [expr {[union_area $shapes($layer)] / double($micron * $micron)}]
            set area($layer) [expr {[info exists area($layer)] ? $area($layer) + $merged : $merged}]
        }

        # Statements in the kit's order
        foreach layer [[$db getTech] getLayers] {
            set name [$layer getName]
            if {![info exists area($name)]} {
                continue
            }
            set keyword [expr {[$layer getType] eq "CUT" ? "ANTENNAPARTIALCUTAREA" : "ANTENNAPARTIALMETALAREA"}]
            lappend output [format "    %s %.4f LAYER %s ;" $keyword $area($name) $name]
        }
        set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {$diffusion > 0.0} {
            lappend output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $pin_layer]
        }
        if {$gate > 0.0 && [$bterm getIoType] in {INPUT INOUT}} {
            lappend output [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
        }
        lappend output $line
        set pin {}
    }

    set channel [open $abstract w]
    puts -nonewline $channel [join $output \n]
    close $channel
}
