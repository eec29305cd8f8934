source flow/common.tcl
open_checkpoint 3_spares

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/place_$net.rpt
}
save_checkpoint 3_place
write_def $build/3_place.def

# Congestion
# The adjustments apply to global routing only, since the placer would read
# them as cell inflation.
dict for {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/congestion.txt -quiet {
    global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
}
estimate_parasitics -global_routing
report_stage groute
