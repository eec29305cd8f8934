# Top-level settings

# Synthesis
set synth(top) fec_top
set synth(blackboxes) {fec_lane}
set synth(clock_period_ps) 9766

# Floorplan
# The core is as wide as the four buffer memories, a corridor of about 200 um
# between the slots, and gaps that share the rest. The height follows from the
# cell area after scan replacement, with the lanes outside the utilization.
set floorplan(utilization) 0.52
# Four lanes of 960 um cores with 40 um channels set the width
set floorplan(core_width) 4040.16
set floorplan(core_margin) {24.96 26.46}
set floorplan(corridor) 200.0
set floorplan(lane_channel) 40.0
# One halo keeps rows and cells away from both the memories and the lanes
set floorplan(memory_halo) 20.0
# Row pieces left narrower than this beside a block would get no strap
set floorplan(row_min_width) 20.0
set floorplan(north_layer) Metal4
set floorplan(west_layer) Metal3

# Power grid
# Every TopMetal2 line stays below 5 um wide, and the ring and straps keep
# 5 um spacing all the same, so the kit's TM2.bR holds by construction.
set pdn(rail_width) 0.44
set pdn(ring_width) 4.8
set pdn(ring_spacing) 5.0
set pdn(ring_offset) 4.0
set pdn(strap_width) 4.0
set pdn(strap_spacing) 5.0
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
# Repair buffers no weaker than buf_2, as in the lane (see its settings): a
# buf_1 level's delay follows its load, which the kit's own views read higher
set place(repair_dont_use) {sg13g2_buf_1}
set place(density) 0.60
set place(timing_driven) 1
# Until the chains are stitched the lanes' timing views give scan_out no arc,
# so the top's scan_out ports stay unconstrained and check_setup is only reported.
set place(clean_setup) 0
# Setup is repaired to 0.3 ns of slack, since the clock tree and routing take some back
set place(setup_margin) 0.3
# Routing lengthens the nets to the memories' pin rows, and the routed top of
# r04 missed the memories' slew (0.823 against 0.595 ns) and capacitance
# (85 against 64 fF) limits, so repair aims 20% inside both
set place(slew_margin) 20
set place(cap_margin) 20

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so a leaf cluster has
# at most 8 sinks.
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(buffer_pins) {A X}
set cts(max_fanout) 8
# Routing takes back some of the slack that the tree step leaves
set cts(setup_margin) 0.2
# A hold margin of 0.03 ns is used up by extraction, which needs 0.08. The
# kit's own cell views (revision 0.1.4) read the fast corner's hold up to
# 0.053 ns shorter than the platform's copies that repair reads (r10, flat
# timing), so repair aims that much higher to keep margin on both.
set cts(hold_margin) 0.13
# With the kit views' margin and the memory delay cells, hold repair on r10's
# placement stopped at 5% with RSZ-0060
set cts(hold_buffer_percent) 8
# In r06 a hold buffer at the input stage's byte count, which feeds both a
# memory address (hold) and the write enable (setup), left the enable 0.06 ns
# short at sign-off; hold repair keeps this much setup slack
set cts(hold_setup_margin) 0.2
# Memory inputs within this of hold get a delay cell at the pin before hold
# repair, where their setup slack covers the cell (0.80 to 0.88 ns at slow)
set cts(memory_hold_slack) 0.18
set cts(memory_setup_slack) 1.5
set cts(memory_delay_cell) sg13g2_dlygate4sd3_1
# The burst queue's and the configuration's gated branches hold 23 or 24
# registers each, spread along the strip, and r04 left leaves of up to 1 mm
# whose far clock pins reached 244 ps at typical. Leaves wider than this
# (width plus height, in um) are divided by position.
set cts(leaf_span) 300
set cts(leaf_buffer) sg13g2_buf_8
# Block clock pins farther than this (um) from their driver get a buffer beside them
set cts(block_reach) 250
set cts(block_buffer) sg13g2_buf_16
# Clock gates farther than this (um) from their branch get a buffer beside them
set cts(gate_cells) {sg13g2_slgcp_1 sg13g2_lgcp_1}
set cts(gate_pins) {CLK GCLK}
set cts(gate_reach) 40
set cts(gate_buffer) sg13g2_buf_8
# Trunk loads farther than this (um) from their driver get a repeater halfway
set cts(wire_reach) 750

# Routing
set route(signal_layers) Metal2-TopMetal2
set route(clock_layers) Metal2-TopMetal2
set route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
# Straps whose neighbouring tracks are closed to global routing (flow/strap_tracks.tcl)
set route(strap_layers) {TopMetal1 TopMetal2}
set route(wire_rc_signal) {Metal2 Metal3}
# Half the routed clock wiring of r06 lay on Metal2 and Metal3 (146 of 291 mm),
# so clock wires are estimated with all four layers. With Metal4 and Metal5
# alone the memories' clock pins read 0.12 ns early at fast against
# sign-off's extraction.
set route(wire_rc_clock) {Metal2 Metal3 Metal4 Metal5}

# The router stops here, and a run with markers left fails
set route(end_iteration) 30
# Slack at global route reads about 0.6 ns below the extracted figure
set route(stop_setup_ns) -0.3
set route(stop_hold_ns) -0.05
# Setup is repaired at global route to the ECO's target below, since the
# estimate there reads about 0.05 ns under the extracted figure (r15)
set route(setup_margin) 0.6
set route(repair_design) 1
set route(congestion_iterations) 50
set route(antenna_cell) {sg13g2_antennanp A}
set route(antenna_iterations) 5
set route(antenna_margin) 10
set route(block_diodes) 1

# ECO
# The chip times the block flat on the kit's own views after filling the die.
# In r15 that case took up to 0.50 ns from the top's endpoints near its worst
# (the memories' enables, 0.40 ns at the burst queue), and sign-off reads
# about 0.03 ns under the ECO's figure, so the routed top is repaired to this.
set eco(setup_target) 0.6

# Fill
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
