# Copy of a placed database with one port moved to the south edge, or two ports swapped

read_db $env(FAULT_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

proc find_port {name} {
    global block env
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name in $env(FAULT_SOURCE)"
    }
    return $bterm
}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc redraw {bterm shapes} {
    set bpin [lindex [$bterm getBPins] 0]
    foreach old [$bterm getBPins] {
        foreach shape [$old getBoxes] {
            odb::dbBox_destroy $shape
        }
    }
    foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
    }
}

set bterm [find_port $env(FAULT_PORT)]
if {[info exists env(FAULT_SWAP)]} {
    set other [find_port $env(FAULT_SWAP)]
    set shapes [pin_shapes $bterm]
    redraw $bterm [pin_shapes $other]
    redraw $other $shapes
    set done "swapped $env(FAULT_PORT) and $env(FAULT_SWAP)"
} else {
    foreach bpin [$bterm getBPins] {
        set shapes [$bpin getBoxes]
        set layer [[lindex $shapes 0] getTechLayer]
        set width [[lindex $shapes 0] getDX]
        set height [[lindex $shapes 0] getDY]
        set x [[lindex $shapes 0] xMin]
        foreach shape $shapes {
            odb::dbBox_destroy $shape
        }
        odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
    }
    set done "moved $env(FAULT_PORT) to the south edge"
}

write_db $env(FAULT_TARGET)
puts "$done in $env(FAULT_TARGET)"
