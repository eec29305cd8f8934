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

A whole sign-off run on this GDS was started as well; its LVS and levels
checks could not find the lane's sign-off report in this build folder (an
unfinished lane run had been left under ``build/signoff/fec_lane``), so it is
not the record. The flow moved on to r08 before it ended.
