r03: lane routed to GDS, whole sign-off run
===========================================

The lane went through the whole flow for the first time: scan stitching (two
chains of 2075 and 2074 flops), clock tree, hold repair at the fast corner,
routing on Metal2 to Metal5, antenna repair, fill, and a GDS. The run was made
with 8 threads from the flow of commit 8605e28 and the RTL of b8c01a6.
Detailed routing took about 7 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:48:32, elapsed time = 00:06:46, memory = 3282.65 (MB)

``signoff run signoff/fec_lane.toml -j 4`` then passed every check. The only
failures it printed were pending rows with nothing left under them, which
were removed, and record, since runs/signoff.csv did not exist yet.

====================================  =================
Figure                                Value
====================================  =================
Setup slack, func, slow               +0.353 ns
Hold slack, func, fast                +0.048 ns
Setup slack, shift, slow              +5.923 ns
Clock latency, slow / skew            2.04 ns / 0.40 ns
Clock-pin slew (typical)              70 ps
Router violations, DRC markers        0, 0
Static IR drop                        0.067% (0.81 mV)
Power, workload at 102.4 MHz          20.3 mW
Placed cells, cell area               50,184, 0.770 mm²
Utilization (signoff's, fill aside)   61.2%
Coverage, lines / branches            99.6% / 98.9%
Mutants, all / control                90% / 95%
====================================  =================

The cell area grew by 0.07 mm² from placement to the routed lane, mostly hold
buffers (289 at the tree stage) and clock buffers. Signoff's utilization counts
those too, so it reads 61% against the 53.9% of the floorplan definition.

The static drop is small because signoff feeds the lane at its TopMetal1 pins.
In the top the lane is fed through the top's grid, and the top's own drop adds
to it.

.. image:: r03_lane_final.png
   :width: 300

The mutants check left four survivors, and none of them changes what the lane
shows at its ports, so no test can catch them. The proofs that would replace
them did not finish within their minute.

========================================  ==============================================
Survivor                                  Why no port shows it
========================================  ==============================================
``fec_lane_control.v:324``,               ``bm_erasure`` only feeds the key equation,
``phase == PHASE_BM`` stuck at 1           whose registers load only in that phase
``fec_gf_alpha_power.v:23``, bit 11 of    the index is at most 2040, so bit 11 is always
the table index inverted                  0 and the inverted read falls past the table
``fec_ranker.v:72``, ``next_locator``     it is read only after a first byte, which
never reset                               loads it
``fec_chien_forney.v:36``, ``step``       a power-only clock-gate enable; extra steps
stuck at 1 in the search gate enable      between searches are reloaded at the next load
========================================  ==============================================
