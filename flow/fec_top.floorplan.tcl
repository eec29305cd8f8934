source flow/common.tcl
source flow/fec_top.pins.tcl
open_netlist

# Netlist clean-up
repair_tie_fanout -separation 5 [get_lib_pins */[join $kit(tie_low) /]]
repair_tie_fanout -separation 5 [get_lib_pins */[join $kit(tie_high) /]]
remove_buffers

# The tie cells come placed beside their loads but off the rows, so they are
# left to global placement like every other cell
foreach tie [instances_of sg13g2_tie*] {
    $tie setPlacementStatus NONE
}

# Blocks
set lanes [instances_of fec_lane]
set banks [instances_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $lanes] != 4 || [llength $banks] != 4} {
    error "expected four lanes and four buffer memories, found [llength $lanes] and [llength $banks]"
}
foreach lane $lanes bank $banks index {0 1 2 3} {
    if {![string match *u_lane$index [$lane getName]] || ![string match *u_bank$index* [$bank getName]]} {
        error "block $index is [$lane getName] and [$bank getName]"
    }
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / 1000.0}]
set lane_height [expr {[$lane_master getHeight] / 1000.0}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]

# Outline
set row_height 3.78
set site_width 0.48
set cell_area [scan_cell_area]
set memory_area [expr {4 * $bank_width * $bank_height}]
set lane_area [expr {4 * $lane_width * $lane_height}]
set core_width $floorplan(core_width)
set core_height [expr {(($cell_area + $memory_area) / $floorplan(utilization) + $lane_area) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
lassign $floorplan(core_margin) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

proc place_block {inst x y orientation} {
    global site_width
    set x [expr {round($x / $site_width) * $site_width}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus FIRM
}

# Lanes along the south edge
# Lanes 2 and 3 are mirrored, so every lane's port corner faces the middle.
# The channels are rounded down to whole sites, so that none is wider than asked.
set channel [expr {floor($floorplan(lane_channel) / $site_width) * $site_width}]
set row_width [expr {4 * $lane_width + 3 * $channel}]
set x [expr {round(($core_left + $core_right - $row_width) / 2.0 / $site_width) * $site_width}]
foreach lane $lanes orientation {R0 R0 MY MY} {
    place_block $lane $x $core_bottom $orientation
    set x [expr {$x + $lane_width + $channel}]
}

# Buffer memories along the north edge
# Slot 0 (u_bank0, u_bank1) is on the west and slot 1 on the east. R0 faces
# the memories' pins south to the logic, and the gaps at the core edges and
# inside each slot share what the corridor leaves.
set gap [expr {($core_width - 4 * $bank_width - $floorplan(corridor)) / 4.0}]
set bank_y [expr {$core_top - $bank_height}]
set corridor_left [expr {$core_left + 2 * $gap + 2 * $bank_width}]
set corridor_right [expr {$core_right - 2 * $gap - 2 * $bank_width}]
foreach bank $banks x [list \
        [expr {$core_left + $gap}] \
        [expr {$core_left + $gap + $bank_width + $gap}] \
        [expr {$corridor_right}] \
        [expr {$corridor_right + $bank_width + $gap}]] {
    place_block $bank $x $bank_y R0
}

# Pins
# The north buses stand above the corridor, so no bus crosses a memory. The
# ring and scan pins stand on the west edge beside the logic strip.
place_edge_pins [ordered_ports $north_pins] $floorplan(north_layer) north \
    [expr {$corridor_left + 5.0}] [expr {$corridor_right - 5.0}]
set strip_bottom [expr {$core_bottom + $lane_height + $floorplan(memory_halo)}]
set strip_top [expr {$bank_y - $floorplan(memory_halo)}]
place_edge_pins [ordered_ports $west_pins] $floorplan(west_layer) west \
    [expr {$strip_bottom + 10.0}] [expr {$strip_top - 10.0}]

# Rows
cut_rows -halo_width_x $floorplan(memory_halo) -halo_width_y $floorplan(memory_halo) \
    -row_min_width $floorplan(row_min_width)

set core_area [expr {$core_width * $core_height}]
set channel [open $reports/floorplan.txt w]
puts $channel "die_um [format {%.2f %.2f} $die_width $die_height]"
puts $channel "core_um [format {%.2f %.2f} $core_width $core_height]"
puts $channel "cell_area_scan_um2 [format %.1f $cell_area]"
puts $channel "memory_area_um2 [format %.1f $memory_area]"
puts $channel "lane_area_um2 [format %.1f $lane_area]"
puts $channel "core_area_um2 [format %.1f $core_area]"
puts $channel "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $memory_area) / ($core_area - $lane_area)}]]"
puts $channel "corridor_um [format %.2f [expr {$corridor_right - $corridor_left}]]"
puts $channel "strip_um [format %.2f [expr {$bank_y - $core_bottom - $lane_height}]]"
close $channel
report_design_area

report_stage floorplan
save_checkpoint 2_floorplan
