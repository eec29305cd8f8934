# Final stage of the release 1.1 ECO: the top's final stage on the ECO's level
# The top's own final stage reads the detailed router's marker count, which
# exists only once the router has run in the session, and on the ECO's
# database no antenna round may run. This copy reads it only after a round.
source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 5_eco {slow fast}

# Antennas left by detailed routing
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas [lindex $route(antenna_cell) 0] -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_route -output_drc $reports/final_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
    incr rounds
}
set antennas [check_antennas]
set markers [expr {$rounds > 0 ? [drt::detailed_route_num_drvs] : 0}]
if {$antennas > 0 || $markers > 0} {
    error "after $rounds antenna rounds: $antennas antenna nets and $markers router markers left"
}

# Fill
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
estimate_parasitics -placement
report_stage final

set channel [open $reports/final.txt w]
puts $channel "antenna_rounds $rounds"
puts $channel "fill_cells [llength [instances_of sg13g2_fill_*]]"
close $channel
report_design_area
