# Burst decoder top: modes, port budgets, lane views, scan and crossings
[[mode]]
name = "func"
sdc = ["constraints/fec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.shift.sdc"]

# North buses and the ring in shift, with their functional budgets
[[timing.port]]
name = ["dmd_*", "mac_*"]
modes = ["shift"]
input_ns = [0.2, 4.4]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]

# scan pins are quiet in functional mode and take the north buses' budgets
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.2, 4.4]
output_ns = [0.0, 4.9]

# Hardened lane, placed four times
[[macro]]
name = "fec_lane"
lef = "build/fec_lane/fec_lane.lef"
gds = "build/fec_lane/final.gds"
lib = { slow = "build/fec_lane/fec_lane_slow.lib", typical = "build/fec_lane/fec_lane_typ.lib", fast = "build/fec_lane/fec_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops after synthesis and stitches the chains after placement. Each lane's scan inputs then come from a top chain through a lockup latch, and with scan_en at 0 the lane reads them only through deselected scan inputs, so they are held at 0 here"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each top chain enters a lane, open while clk is low, so that the lane's later clock cannot take the bit in the same edge"

# Crossings
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test control, set before the clocks start and held for the whole test or functional session"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable from the block's scan_en pin: low outside test, which func holds by case analysis. Within a test it is high for each shift and low for each capture, and the tester changes it between clock edges; those changes are timed flat through the lanes on the routed layout, with the case analysis lifted, and the integration notes (Scan enable) give its setup and hold times at the pin"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asserts at once and releases through its own two-flop reset synchronizer, u_core_reset on clk and u_ring_reset on ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets inactive for the whole shift"

[[crossing]]
scheme = "synchroniser"
from = ["ring_request", "ring_acknowledge", "u_core_reset.stage2", "u_ring_reset.stage2"]
reason = "four-phase request and acknowledge of the ring command, and each domain's released reset as the other side sees it, each into a two-flop fec_sync"

[[crossing]]
scheme = "qualified"
from = ["ring_command", "ring_response"]
reason = "held command and response, loaded only while the handshake is idle and taken only after the synchronized request or acknowledge"
