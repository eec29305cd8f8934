r04: top routed to GDS on the signed-off lanes, whole sign-off run
==================================================================

The top went through the whole flow on the routed lane's views (LEF, one
Liberty view per corner, GDS): eight stitched clk chains through the lanes
with lockup latches and the ring_clk chain, clock tree from the corridor pin,
636 hold buffers, routing through TopMetal2, two rounds of antenna repair,
fill, and a GDS with the lane GDS merged. The run was made with 4 threads from
the flow of commit 8605e28. Detailed routing took 9.5 minutes and ended with
no marker.

``signoff run signoff/fec_top.toml -j 4`` passed lock, design, size, bench,
coverage, mutants, gatesim, equivalence, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions, levels and goals. Three checks miss
(the other failures it printed were pending rows with nothing left under
them, since removed)::

    fail setup/func/slow_1p08V_125C: -0.53657 ns (at least 0), lookup_channel[2]$_DFFE_PP_/Q
         to u_input.ready_registered$_DFF_PN1_/D; 65 of 6930 endpoints miss, by 14.01 ns in all
    fail slew/func/slow_1p08V_125C: 19 pins over; worst u_buffer.u_bank2.u_macro/A_DIN[41]
         0.823 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_buffer.u_bank1.u_macro/A_DOUT[39]
         85.25 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 243.57 ps (at most 150), u_collect.u_bursts.entries[535]$_DFF_P_/CLK;
         23 of 3261 pins over

The setup misses all start at the channel number that the input stage looks
up in the 48-channel configuration. Its flops drive the wide lookup mux
across the strip, and one Q pin carries about 0.24 pF. Placement had +0.36 ns
on this path with ideal clocks. The clock tree at the top is long (3.5 ns at
slow), and the tree builder balanced the gated burst-queue branches with
chains of delay buffers whose last stages are weak, which gives the slow clock
pins. The buffer SRAMs' data pins were never held to their own slew and
capacitance limits after routing. All three are for an ECO stage on the routed
database.

====================================  ====================
Figure                                Value
====================================  ====================
Setup slack, func, slow               −0.537 ns (65 endpoints)
Hold slack, fast                      +0.007 ns
Clock latency, slow / skew            3.49 ns / 0.55 ns
Clock-pin slew (typical)              243.6 ps
Router violations, DRC markers        0, 0
Static IR drop (top's own)            0.071% (0.86 mV)
Power, workload                       107.8 mW (the lanes at 20.35 mW each)
Placed cells (top's own)              22,498, 0.425 mm²
Cells over both levels                186,534
Coverage, lines / branches            99.0% / 98.5%
Mutants, all / control                100% / 100%
====================================  ====================

The IR drop is computed with ideal supplies on the top's 29 TopMetal2 pin
shapes per rail. No bump or pad positions are known for this block, so the
figure leaves out the chip's grid above it.

Flat timing across the levels (``make check-flat``) was run on the routed top
before its final stage only, with a scratch extraction: it showed the same
top-internal setup misses and a hold miss of −0.036 ns at ``u_config`` scan
inputs that the top's own run does not show. It has not been run on the final
netlists.

.. image:: r04_top_final.png
   :width: 600
