# Release 1.1: the discard counts laid onto release 1.0.2's routed top
# The [frozen] table, with the cells that the ECO removed, is written by the
# ECO stage (make eco1-frozen) into fec_top_eco1.frozen.toml
include = ["signoff/fec_top.limits.toml", "signoff/fec_top.feeds.toml", "signoff/fec_top.setup.toml",
           "signoff/fec_top_eco1.frozen.toml"]
name = "fec_top_eco1"
design = "eco/fec_top_eco1.design.json"

[vars]
layout = "final"

[files]
synth = "build/fec_top_eco1/build/fec_top/1_synth.v"
odb = "build/fec_top_eco1/build/fec_top/$layout.odb"
gds = "build/fec_top_eco1/build/fec_top/$layout.gds"

# Twice the 156 cells of the patch's cones (doc/eco.rst, Size of the change)
[[goal]]
figure = "cells_added"
max = 312

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
