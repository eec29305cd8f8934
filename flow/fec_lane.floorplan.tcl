source flow/common.tcl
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

# Outline
set memory [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
if {[llength $memory] != 1} {
    error "expected one lane memory, found [llength $memory]"
}
set memory_master [$memory getMaster]
set memory_width [expr {[$memory_master getWidth] / 1000.0}]
set memory_height [expr {[$memory_master getHeight] / 1000.0}]
set memory_area [expr {$memory_width * $memory_height}]
set cell_area [scan_cell_area]

set row_height 3.78
set site_width 0.48
set core_width $floorplan(core_width)
set core_height [expr {($cell_area + $memory_area) / ($floorplan(utilization) * $core_width)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
lassign $floorplan(core_margin) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Lane memory at the north-west corner
# The memory's pins are on its lower edge, so R0 faces them south to the logic.
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
$memory setOrient R0
$memory setLocation [expr {round($core_left * 1000)}] [expr {round(($core_top - $memory_height) * 1000)}]
$memory setPlacementStatus FIRM

# Ports on the north edge east of the memory
set strip_left [expr {$core_left + $memory_width + $floorplan(memory_halo)}]
place_edge_pins [ordered_ports $floorplan(pin_groups)] $floorplan(pin_layer) north \
    $strip_left [expr {$core_right - 2.0}]

# Rows
cut_rows -halo_width_x $floorplan(memory_halo) -halo_width_y $floorplan(memory_halo) \
    -row_min_width $floorplan(row_min_width)

set rows_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [$box dx] * [$box dy] / 1.0e6}]
}
set core_area [expr {$core_width * $core_height}]
set channel [open $reports/floorplan.txt w]
puts $channel "die_um [format {%.2f %.2f} $die_width $die_height]"
puts $channel "core_um [format {%.2f %.2f} $core_width $core_height]"
puts $channel "cell_area_scan_um2 [format %.1f $cell_area]"
puts $channel "memory_area_um2 [format %.1f $memory_area]"
puts $channel "core_area_um2 [format %.1f $core_area]"
puts $channel "row_area_um2 [format %.1f $rows_area]"
puts $channel "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $memory_area) / $core_area}]]"
close $channel
report_design_area

report_stage floorplan
save_checkpoint 2_floorplan
