# Copy of a placed database with one port moved to the south edge

read_db $env(FAULT_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $env(FAULT_PORT)]
if {$bterm eq "NULL"} {
    error "no port $env(FAULT_PORT) in $env(FAULT_SOURCE)"
}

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

write_db $env(FAULT_TARGET)
puts "moved $env(FAULT_PORT) to the south edge in $env(FAULT_TARGET)"
