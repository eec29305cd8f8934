source flow/common.tcl
source flow/antenna_figures.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set handoff $env(HANDOFF_DIR)
set abstract $handoff/$level.lef
write_abstract_lef -bloat_occupied_layers $abstract
antenna_figures $abstract

# Obstructions
# The chip joins the ring from outside, on TopMetal2 over the west and east
# sides and on TopMetal1 under the north and south sides, so the two top
# layers are blocked only inside the ring and on the block's own shapes
# between ring and die edge. Metal1 to Metal5 are blocked over the whole
# die, as in the lane's abstract. The stream check holds every top-layer
# shape of the layout to these obstructions and the supply pins.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Inner edge of the ring
set west [$die xMin]
set south [$die yMin]
set east [$die xMax]
set north [$die yMax]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            if {[$box getDY] > [$box getDX] && [$box xMax] < $centre_x} {
                set west [expr {max($west, [$box xMax])}]
            } elseif {[$box getDY] > [$box getDX]} {
                set east [expr {min($east, [$box xMin])}]
            } elseif {[$box yMax] < $centre_y} {
                set south [expr {max($south, [$box yMax])}]
            } else {
                set north [expr {min($north, [$box yMin])}]
            }
        }
    }
}
if {$west == [$die xMin] || $east == [$die xMax] || $south == [$die yMin] || $north == [$die yMax]} {
    error "no ring found on every side of $level"
}
set inner [list $west $south $east $north]

proc microns {rect} {
    join [lmap value $rect {format %.3f [expr {$value / 1000.0}]}] " "
}

set top_layers {TopMetal1 TopMetal2}
foreach layer $top_layers {
    set blocked($layer) [list [microns $inner]]
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getWireShapeType] eq "RING"} {
                continue
            }
            if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $south && [$box yMax] <= $north} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [[$box getBlockVia] getTopLayer]
                    set layers [list [$via getName]]
                } else {
                    set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                }
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $top_layers} {
                    lappend blocked($layer) [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
}

# Signal wiring between the ring and the die edge
# The router may take a top-layer track outside the ring (r16 ran a
# TopMetal1 wire along the west edge), so every routed shape there is
# blocked too.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape xMin] >= $west && [$shape xMax] <= $east && [$shape yMin] >= $south && [$shape yMax] <= $north} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $top_layers} {
                    lappend blocked($layer) [microns [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
            }
        }
    }
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $iterator
}

set obstructions "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstructions "    LAYER $layer ;\n     RECT  [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] ;\n"
}
foreach layer $top_layers {
    append obstructions "    LAYER $layer ;\n"
    foreach rect [lsort -unique $blocked($layer)] {
        append obstructions "     RECT  $rect ;\n"
    }
}
append obstructions "  END\n"

set channel [open $abstract]
set text [read $channel]
close $channel
set first [string first "\n  OBS\n" $text]
set last [string first "\nEND $level\n" $text]
if {$first < 0 || $last < $first} {
    error "$abstract has no obstruction section to replace"
}
set text [string replace $text [expr {$first + 1}] $last $obstructions]
set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
puts "abstract $abstract: [llength $blocked(TopMetal1)] TopMetal1 and [llength $blocked(TopMetal2)] TopMetal2 obstructions"
