# Decode lane partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 20,000 cells
cells = 40000

# core clock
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

# lane share of the 3% static drop; the top holds the other 1.5%
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# last byte in to last corrected byte out, idle lane
[[goal]]
figure = "bench_max_latency_cycles"
max = 720

# outline at RTL freeze: 54% starting utilization of the first synthesis
# (969.60 x 1,440.18 um die)
[[goal]]
figure = "die_area_um2"
max = 1400000
