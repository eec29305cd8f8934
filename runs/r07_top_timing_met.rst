r07: top with the r06 fixes, timing met at sign-off
===================================================

The flow of commit ddfd1d2 (6 threads) with the fixes that r06 called for:
the clock-leaf split on the timer's pin objects (476 leaves of over 300 um
divided), 0.2 ns of setup slack kept by hold repair, setup repaired to
0.2 ns at global route, clock wires estimated on Metal2 to Metal5.

Flow: 652 hold buffers after the tree, global route with no overflow, setup
+0.218 ns and hold +0.074 ns at global route (the flow's estimate), detailed
routing with no marker left, one antenna round in the final stage (11 nets,
routed clean after five router iterations; that stage took 20.5 minutes
against 3.5 in r06).

``signoff run signoff/fec_top.toml --only timing`` on its GDS:

============================  ==========================  ==========================
Item                          r06                         r07
============================  ==========================  ==========================
Setup, func, slow             −0.062 ns, 1 endpoint       +0.262 ns
Hold, fast                    −0.003 ns, 1 endpoint       +0.009 ns
Electrical (slew, load)       0 pins over                 0 pins over
Clock-pin slew, typical       157.4 ps, 5 pins            87.6 ps
Port-register skew, slow      –                           0.275 ns (at most 0.5)
============================  ==========================  ==========================

Every timing check passes. The hold margin is thin, and all five worst hold
paths end at the data pins of ``u_bank1`` (``slot0_data[32]`` to
``A_DIN[32]`` +0.009 ns, then +0.028, +0.057, +0.060). Loading this run's
database with the flow's estimate and then with sign-off's fast SPEF shows
why: the memory's clock pin arrives 0.074 ns later with extracted wires
(1.793 against 1.719 ns), and the short data path comes out 0.077 ns faster
(the delay cell's load is smaller than estimated); the flow read +0.115 ns
where sign-off reads +0.009 ns. The next run (r08) repairs hold at the four
memories' clock pins against 0.15 ns of uncertainty in the flow (the SDC's
0.05 ns plus 0.10 ns), which leaves setup untouched.

Whole sign-off run
------------------

``signoff run signoff/fec_top.toml -j 4 --record`` on the same GDS, in the
main build folder (the lane's report found under ``build/signoff/fec_lane``):
30 checks passed, among them bench, coverage, mutants, gatesim, equivalence
with the RTL, crossings, placement, macros, grid, routing, antenna, power, IR,
DRC, LVS, every timing group and levels. The one failure was the check
``record``, only because the pending row ``fec_top:record`` was still listed
(nothing failed under it); the run wrote the top's 20 figures to
``runs/signoff.csv``, and the row was removed.

================================  ==============================
Figure                            r07
================================  ==============================
Setup slack, func, slow           +0.262 ns
Hold slack, fast                  +0.009 ns
Clock latency, slow / skew        3.69 ns / 0.69 ns
Port-register skew, slow          0.275 ns (at most 0.5)
Clock-pin slew, typical           87.6 ps (at most 150)
DRC markers, 862 rules            0
Static IR drop (top's own)        0.096% (1.15 mV)
Power, workload, typical          108.2 mW (clock 10.5 mW)
Placed cells (top's own)          23,407, 0.443 mm²
Wire length, vias                 2,018,800 µm, 176,534
Coverage, lines / branches        99.0% / 98.5%
Mutants, all / control            100% / 100%
================================  ==============================

The project's own checks on this layout (run by hand on the main build, with
the parasitics of the timing run above): the clock-pin slew check fails on 8
clock-path pins over the SDC's 0.25 ns limit, the lane clk pins
``u_lane2/clk`` (0.400 ns at slow) and ``u_lane0/clk`` (0.307 ns) and four
tree buffer inputs up to 0.269 ns; flat timing with the PDK's own Liberty
views fails inside the top (setup −0.017 ns at ``u_bank0`` ``A_MEN``, hold
−0.036 ns at ``u_bank1`` ``A_DIN[32]``), and with the platform copies that
sign-off times with it equals the top's own figures and passes.

.. image:: r07_top_final.png
   :width: 600
