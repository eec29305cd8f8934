# Burst decoder top, with four hardened lanes
# The supply feed points on the ring are written by scripts/ring_feeds.tcl, and
# the modes, port budgets, lane views, scan and crossings are shared with the
# release 1.1 ECO in fec_top.setup.toml
include = ["signoff/fec_top.limits.toml", "signoff/fec_top.feeds.toml", "signoff/fec_top.setup.toml"]
name = "fec_top"
design = "design.json"

# layout checks on an earlier stage: -D layout=2_pdn
[vars]
layout = "final"

[files]
synth = "build/fec_top/1_synth.v"
odb = "build/fec_top/$layout.odb"
gds = "build/fec_top/$layout.gds"
