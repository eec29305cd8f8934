# Lane partition settings

# Synthesis
set synth(top) fec_lane
set synth(blackboxes) {}
set synth(clock_period_ps) 9766

# Floorplan
# The lane came out at about 0.67 mm2 of cells, against the plan's 0.40, so
# its core is widened from 800 to 960 um to keep the top near 2:1. That leaves
# about 340 um of the north edge beside the memory for the ports. The height
# follows from the cell area after scan replacement.
set floorplan(utilization) 0.54
set floorplan(core_width) 960.00
# Margins of ten sites and one row keep the core on the placement grid
set floorplan(core_margin) {4.8 3.78}
set floorplan(memory_halo) 20.0
# Row pieces left narrower than this beside a block would get no strap
set floorplan(row_min_width) 20.0
set floorplan(pin_layer) Metal4
set floorplan(pin_groups) {dsp_ {clk rst_n} {scan_en test_mode scan_in scan_out} col_}

# Power grid
# Metal5 straps over the memory cross its upright Metal4 supply pins, and the
# TopMetal1 straps become the supply pins that the top joins from TopMetal2.
set pdn(rail_width) 0.44
set pdn(strap_width) 2.2
set pdn(strap_pitch) 75.6
set pdn(strap_offset) 13.6
set pdn(memory_strap_width) 2.0
set pdn(memory_strap_spacing) 2.0
set pdn(memory_strap_pitch) 18.0
set pdn(memory_strap_offset) 4.0

# Spare cells
# One group of the plan's mix on each grid point of the logic area, placed
# after the chains are stitched. The group's clock gate (its clock pin, output,
# the flops' clock pin and its enable) clocks the group's flops. It is held
# open, since the tree builder balances a closed gate's branch as if it had no
# sinks and delays it by up to 1.7 ns (r20).
set spare(prefix) spare_
set spare(cells) {sg13g2_sdfrbpq_2 4 sg13g2_nand2_2 3 sg13g2_nor2_2 2 sg13g2_inv_2 3 sg13g2_a21oi_2 2
    sg13g2_o21ai_1 2 sg13g2_xor2_1 2 sg13g2_xnor2_1 2 sg13g2_mux2_2 2 sg13g2_and2_2 1 sg13g2_buf_4 1}
set spare(clock_gate) {sg13g2_slgcp_1 CLK GCLK CLK GATE}
set spare(clock_port) clk
set spare(tap) {sg13g2_buf_2 A}
set spare(tie_low) {sg13g2_tielo L_LO}
set spare(tie_high) {sg13g2_tiehi L_HI}
set spare(tie_fanout) 7
set spare(reach) 290.0
set spare(radius) 30.0
set spare(min_width) 20.0

# Placement
set place(density) 0.75
set place(timing_driven) 1
set place(clean_setup) 1
# Repair buffers no weaker than buf_2. In r11 placement strung up to eight
# buf_1 levels behind one register output (u_correct.remaining[0], 3.7 ns of
# an 8.2 ns path, and fanout16761 from the ECO on 174 fF). A buf_1 level's
# delay follows its load, and the kit's own views (revision 0.1.4) give pins a
# capacitance range whose maximum lies about 7% above the platform copies'
# value, so those paths read 0.33 ns slower there (r11 lane: +0.323 against
# -0.009 ns) and the flat check on the kit's views failed.
set place(repair_dont_use) {sg13g2_buf_1}
# Setup is repaired to 0.3 ns of slack, since the clock tree and routing take some back
set place(setup_margin) 0.3
# The lane memory's A_DOUT nets reached 74 fF at sign-off in r11's first
# build (at most 64), so repair aims 20% inside both limits, as at the top
set place(slew_margin) 20
set place(cap_margin) 20

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so a leaf cluster has
# at most 8 sinks.
# The root buffers sit at the middle of their sinks, about 450 um from the
# clk port in r11 (0.257 ns at slow at the root's input), so the port gets a
# buffer of its own beside it
set cts(port_buffer) sg13g2_buf_16
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(buffer_pins) {A X}
set cts(max_fanout) 8
set cts(setup_margin) 0.1
# A hold margin of 0.03 ns is used up by extraction, which needs 0.08. The
# kit's own cell views (revision 0.1.4) read the fast corner's hold up to
# 0.030 ns shorter than the platform's copies that repair reads (r10, flat
# timing), so repair aims that much higher to keep margin on both.
set cts(hold_margin) 0.11
set cts(hold_buffer_percent) 5
# Hold repair may use all the setup slack (the tool's default)
set cts(hold_setup_margin) 0.0

# Routing
# Metal1 is left to the cells' pins and rails
set route(signal_layers) Metal2-Metal5
set route(clock_layers) Metal2-Metal5
set route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(wire_rc_signal) {Metal2 Metal3}
set route(wire_rc_clock) {Metal4 Metal5}

# The router stops here, and a run with markers left fails
set route(end_iteration) 30
# Slack at global route reads about 0.6 ns below the extracted figure
set route(stop_setup_ns) -0.3
set route(stop_hold_ns) -0.05
# Setup is repaired at global route to zero slack
set route(setup_margin) 0.0
# The lane met its electrical limits at sign-off without a repair at global route (r03)
set route(repair_design) 0
set route(congestion_iterations) 50
set route(antenna_cell) {sg13g2_antennanp A}
set route(antenna_iterations) 5
set route(antenna_margin) 10
set route(block_diodes) 0

# ECO
# Flat on the kit's own views with the fill budget the lanes keep +0.69 ns,
# above their own +0.40 ns (r15), so setup is repaired to zero slack only
set eco(setup_target) 0.0

# Fill
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
