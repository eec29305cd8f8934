# Layout of the clock-pin slew sample, from floorplan to extracted parasitics

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set netlist $env(CLOCK_SAMPLE_NETLIST)
set output $env(CLOCK_SAMPLE_OUTPUT)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $netlist
link_design clock_slew_design
read_sdc [file join [file dirname [info script]] clock_slew_func.sdc]

set_wire_rc -signal -layer Metal2
set_wire_rc -clock -layer Metal4

# Floorplan
initialize_floorplan -die_area {0 0 80 80} -core_area {10 10 70 70} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

# Placement
global_placement -density 0.4
detailed_placement

# Clock tree
# Leaves are clustered by eight because the kit's Liberty limits every fanout, clock nets included, to eight.
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 40
detailed_placement
check_placement

# Routing and extraction
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route
detailed_route -droute_end_iter 5
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

write_db $output/routed.odb
write_spef $output/routed.spef
