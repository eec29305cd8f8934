r09: one clean ``make signoff`` of both levels
==============================================

A fresh clone of commit cfe08b9 (the flow of r07, each level at its pinned
thread count), with an empty ``build/`` folder, ran ``make signoff
SIGNOFF_RUN_JOBS=4``. Before its sign-off step began, the clone was brought to
commit 79a0103, which adds the top's figures to ``runs/signoff.csv``, removes
the pending rows that r07 cleared, and adds the flat check's platform variant;
it changes no flow script, constraint or RTL file, so no stage was redone.
The run took 109 minutes on this machine.

Both levels were built from the RTL to GDS (the lane synthesized, floorplanned,
scan-stitched, placed, clocked, routed, filled, streamed and written as
views; then the top on those views). Their databases equal the earlier ones:
the lane's ``final.odb`` is byte for byte the database of r03, and the top's
figures equal r07's to the last digit.

=====================================  ========================================
Step                                   Result
=====================================  ========================================
``signoff run`` fec_lane               SIGNOFF PASS (30 checks; record 16/16)
``signoff run`` fec_top                SIGNOFF PASS (31 checks; record 22/22)
Four-state reset run, both netlists    pass (lane 3.1 s, top 15.0 s)
TopMetal2 spacing, both GDS files      pass
Clock-pin slew, lane                   pass in func and shift
Clock-pin slew, top                    **fail**: 8 pins over 0.25 ns
Scan shift, lane                       pass: 2 chains, 4,262 cycles
Scan shift, top through the lanes      pass: 9 chains, 5,058 cycles
Flat timing, PDK Liberty               **fail** inside the top: setup −0.017
                                       ns, hold −0.036 ns; shift setup passes
Flat timing, platform Liberty          pass in both modes at both corners
=====================================  ========================================

``make signoff`` ends with a failure, since two of the project's own checks
miss; both are pending rows with these figures. The last line was run
separately in the same clone after the make (``make check-flat-platform``),
because the clone's make had started from commit cfe08b9, which did not yet
have that target.

Sign-off figures of this run: lane setup +0.353 ns, hold +0.048 ns, 20.35 mW;
top setup +0.262 ns, hold +0.009 ns, 108.2 mW with the lanes, DRC 0, IR drop
0.096%, 23,407 placed cells of its own.

.. image:: r07_top_final.png
   :width: 600
