# Decode lane partition
include = "signoff/fec_lane.limits.toml"
design = "designs/fec_lane.json"

# layout checks on an earlier stage: -D layout=2_pdn
[vars]
layout = "final"

[files]
synth = "build/fec_lane/1_synth.v"
odb = "build/fec_lane/$layout.odb"
gds = "build/fec_lane/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_lane.shift.sdc"]

# Lane port budgets, derived from the top's wire lengths
[[timing.port]]
name = ["dsp_*", "col_*"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

# core reset from the top's synchronizer
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.1, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.2, 20.0]
output_ns = [0.0, 20.0]

# the top's drivers and loads at the lane's pins
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops with scan flops after synthesis and stitches the chains after placement"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the top passes its rst_n pin straight to the lane, and the tester holds it inactive for the whole shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test control, set before the clocks start and held for the whole test or functional session"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable from the top's scan_en pin, passed to the lane: low outside test, which func holds by case analysis. Within a test it is high for each shift and low for each capture, and the tester changes it between clock edges; those changes are timed flat through the lanes on the routed layout, with the case analysis lifted, and the integration notes (Scan enable) give its setup and hold times at the pin"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer of its own to bypass, and keeps the port so that it matches the top's scan plan"
