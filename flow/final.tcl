source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 5_eco {slow fast}

# Antennas left by detailed routing
# The router's own detours break a few nets that were clean at global route,
# so each is given a diode and routed again, up to a fixed number of rounds.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas [lindex $route(antenna_cell) 0] -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_route -output_drc $reports/final_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    incr rounds
}
set antennas [check_antennas]
set markers [drt::detailed_route_num_drvs]
if {$antennas > 0 || $markers > 0} {
    error "after $rounds antenna rounds: $antennas antenna nets and $markers router markers left"
}

# Fill
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement $fill(cells)
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/final_$net.rpt
}

# Hand-off views
save_checkpoint final
write_def $build/final.def
write_verilog -remove_cells $fill(cells) $build/final.v
write_sdc -no_timestamp $build/final.sdc

# Timing on the routed database is read from placement estimates here, and
# extracted only by sign-off.
estimate_parasitics -placement
report_stage final

set fill_count [llength [instances_of sg13g2_fill_*]]
set channel [open $reports/final.txt w]
puts $channel "antenna_rounds $rounds"
puts $channel "fill_cells $fill_count"
close $channel
report_design_area
