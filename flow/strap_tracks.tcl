# Tracks beside the straps
# The global router removes only the tracks under a strap, and leaves guides
# in the 5 um gap of a TopMetal2 VSS and VDD pair, where no wire of 2 um width
# and 2 um spacing fits. A net routed there shorts to the straps, and once
# 100 or fewer markers remain the detailed router works on each marker's whole
# guide as one box on one thread: up to 1,850 um of the logic strip, which
# stalled the top's routing. Every track within a wire's spacing of a strap is
# closed to global routing. A pair and its gap form one region, because the
# router rounds each region to whole tracks and separate regions left the
# track between them open.
proc close_strap_tracks {layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set bands {}
        foreach supply {VDD VSS} {
            foreach swire [[$block findNet $supply] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                        continue
                    }
                    if {$horizontal} {
                        lappend bands [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}] [$box xMin] [$box xMax]]
                    } else {
                        lappend bands [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
                    }
                }
            }
        }

        # Overlapping bands merged
        set regions {}
        foreach band [lsort -integer -index 0 $bands] {
            lassign $band low high first last
            set index [lsearch -exact [lmap region $regions {
                expr {$low <= [lindex $region 1] && $first < [lindex $region 3] && $last > [lindex $region 2]}
            }] 1]
            if {$index < 0} {
                lappend regions $band
                continue
            }
            lassign [lindex $regions $index] region_low region_high region_first region_last
            lset regions $index [list $region_low [expr {max($high, $region_high)}] \
                [expr {min($first, $region_first)}] [expr {max($last, $region_last)}]]
        }

        foreach region $regions {
            lassign $region low high first last
            set box [expr {$horizontal ? [list $first $low $last $high] : [list $low $first $high $last]}]
            lassign $box x_min y_min x_max y_max
            set_global_routing_region_adjustment [list \
                [expr {max($x_min, [$die xMin]) / double($dbu)}] [expr {max($y_min, [$die yMin]) / double($dbu)}] \
                [expr {min($x_max, [$die xMax]) / double($dbu)}] [expr {min($y_max, [$die yMax]) / double($dbu)}]] \
                -layer $layer_name -adjustment 1.0
        }
        puts "$layer_name strap regions closed to global routing: [llength $regions]"
    }
}
