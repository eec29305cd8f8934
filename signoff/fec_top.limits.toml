# Burst decoder top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 12,000 cells of the top's own logic
cells = 24000

# core clock, 102.4 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# demodulator and MAC buses on the north edge
[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_ns = [0.2, 4.4]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.2, 4.4]
output_ns = [0.0, 4.9]

# register ring on the west edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]

# scan pins, shifted at 20 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]

# neighbours' drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# top share of the 3% static drop; each lane holds the other 1.5%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# two bytes a cycle sustained on the throughput run
[[goal]]
figure = "bench_bytes_per_cycle"
min = 2.0

# outline at RTL freeze: 52% starting utilization around four lanes, about 2:1
# (4,090.08 x 2,094.12 um die)
[[goal]]
figure = "die_area_um2"
max = 8570000
