# Supply feed points on the top's ring for sign-off's drop analysis
# Usage: RING_DB=final.odb RING_LEFS="a.lef b.lef" RING_PITCH=200 RING_OUTPUT=signoff/fec_top.feeds.toml \
#        openroad -no_init -exit scripts/ring_feeds.tcl

foreach lef $env(RING_LEFS) {
    read_lef $lef
}
read_db $env(RING_DB)
set block [ord::get_db_block]
set pitch $env(RING_PITCH)

# Points along the centre line of each ring side, the first half a pitch from
# the corner, so that no side is fed more sparsely than the chip's grid must
proc side_points {layer x0 y0 x1 y1 pitch} {
    set points {}
    if {$x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2.0}]
        set count [expr {int(ceil(($x1 - $x0) / $pitch))}]
        set step [expr {($x1 - $x0) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            lappend points [list $layer [expr {$x0 + ($index + 0.5) * $step}] $y]
        }
    } else {
        set x [expr {($x0 + $x1) / 2.0}]
        set count [expr {int(ceil(($y1 - $y0) / $pitch))}]
        set step [expr {($y1 - $y0) / $count}]
        for {set index 0} {$index < $count} {incr index} {
            lappend points [list $layer $x [expr {$y0 + ($index + 0.5) * $step}]]
        }
    }
    return $points
}

set lines [list "# Written by scripts/ring_feeds.tcl from the top's ring: the chip's grid" \
    "# joins the ring on every side at least every $pitch um" "" "\[power\]"]
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            lappend points {*}[side_points [[$box getTechLayer] getName] \
                [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] $pitch]
        }
    }
    if {[llength $points] == 0} {
        error "$name has no ring in $env(RING_DB)"
    }
    set entries [lmap point $points {format {["%s", %.2f, %.2f]} {*}$point}]
    lappend lines "sources.$name = \[" "    [join $entries ",\n    "]," "\]"
    puts "$name: [llength $points] feed points"
}
set channel [open $env(RING_OUTPUT) w]
puts $channel [join $lines \n]
close $channel
