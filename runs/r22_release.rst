r20 to r22: release 1.2
=======================

Release 1.2 is the full-layer revision after release 1.1. Release 1.1's
discard counts, laid onto release 1.0.2's routed top by an ECO, become part of
the source, and both levels get spare-cell groups in their base layers for
the metal-only changes that come next (:doc:`../doc/specification`, Spare
cells). The main flow builds both levels from the RTL, as for release 1.0.2.

Run r20 is the first builds of the lane with spares in the working build,
which showed how the tree builder treats a spare clock gate (below). Run r21
is the working build of the release content (commit 9118a5d), with ``make
-j2 signoff SIGNOFF_FLAGS=--record`` from 02:02 to 03:15 on a built lane:
every part passed, and ``runs/signoff.csv`` of the release commit f88d9a0
comes from it. Run r22 is the release run: a fresh clone of f88d9a0, with
``build/`` linked to an empty folder, ran::

    make -j2 signoff SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff

straight through on that commit. ``make signoff`` took 2 hours 1 minute on
the machine's 15 cores, from 03:15 to 05:16, with CI's run of the same commit
beside it for its first 15 minutes, and exited 0: SIGNOFF PASS at both levels
with the release bars (the record check included) and every own check
passing, the spare check included. The lane came out as r21's (``final.def``,
``final.v`` and the LEF identical byte for byte). The top did not: its tree
stage's database differs from r21's in bytes while its log and figures do
not, and from the global route on the two runs part (via and wire counts
differ in the last digits), so the routed repair made other choices. Both
tops pass; their figures are given side by side below.

.. image:: r22_top_spares.png
   :width: 640

The top of release 1.2 routed (r21), with its 19 spare groups marked in magenta:
14 along the logic strip and one in each gap beside the buffer memories.

.. image:: r22_lane_spares.png
   :width: 300

The lane, with its 21 groups: a grid of 4 by 5 below the memory and one beside
it.

The roll-in
-----------

``rtl/``, ``model/`` and ``tb/`` took ``eco/fec_top_eco1.patch`` (commit
6d5b260). Each file equals release 1.1's patched copy byte for byte: the
patch applied to the files of 44ad714 and compared with the head gives no
difference.

.. code-block:: text

   $ git archive 44ad714 rtl model tb eco | tar -x -C /tmp/rollin
   $ cd /tmp/rollin && patch -p1 < eco/fec_top_eco1.patch
   $ for d in rtl model tb; do diff -r /tmp/rollin/$d $d && echo "$d: no difference"; done
   rtl: no difference
   model: no difference
   tb: no difference

``design.json`` runs the ``counts`` test with the others. Sign-off's bench,
coverage and mutants at the top passed on the rolled-in RTL before the flow
changed (16 of 16 bench items), and in r21 at both levels: workload 2.000
bytes a cycle, depth 1 1.000, depth 5 1.998, the mixed shapes 1.491, lane
latency 478 cycles, coverage 99.0% / 98.6% of lines and branches at the top
and 99.6% / 98.9% in the lane, mutants 100% / 100% (all / control) at the top
and 90% / 95% in the lane, as in release 1.1. The ECO's patch, stage, make targets and sign-off configuration
left the head. Release 1.1 builds from 44ad714 (:doc:`../doc/release`).

The review
----------

Before the flow changed, the plan was read by a reviewer who had no part in
it, with release 1.1's routed databases and the slow library. Seven findings
(DR-33 to DR-39 in :doc:`../doc/design_review`) changed the plan. The ones that
mattered most: half the lane's grid points had no ungated clock leaf with a
free slot within reach, so every group now has its own clock gate; trunk nets
arrive up to 1.3 ns early, so a fix never uses one; the wire was taken too
light (0.19 against 0.233 fF/µm at the 90th percentile), so the reach is now
derived on the slowest arcs and only drivers with an output stage of strength
2 may leave a group; and the top had no reset or scan-enable net with room
near five of its points, so every group has taps of both.

r20: the spare clock gate
-------------------------

The first build put the group's clock gate on ``clk`` with ``GCLK`` open. The
lane then signed off (SIGNOFF PASS, 29 items), but the gates' clock pins
arrived anywhere from 0.66 to 3.51 ns at slow, against 0.76 to 1.76 ns for the
design's 35 gates (placement estimate on the routed lane). With ``GCLK`` on
the spare flops and ``GATE`` tied low, each spare gate sat behind about 28
delay buffers:

.. code-block:: text

   delaynet_199_clk (2 loads) <- delaybuf_199_clk sg13g2_buf_16
   delaynet_198_clk (1 loads) <- delaybuf_198_clk sg13g2_buf_16
   ...
   delaynet_175_clk (1 loads) <- delaybuf_175_clk sg13g2_buf_16
   clknet_2_0_1_clk (2 loads) <- clkbuf_2_0_1_clk sg13g2_buf_16

and arrived at 3.41 to 3.60 ns. The tree builder balances a gate by the
latency of the branch behind it, and a closed gate hides that branch from the
timer. The gate is now held open by the group's ``tiehi``, the timer sees the
spare flops as registers of ``clk``, and the spare check compares their clock
arrival with the design's flops. Both levels were then rebuilt from the RTL.

The spares as placed
--------------------

The spare check (``make check-spares``) on r21's routed levels and GDS, which
r22 repeated line for line but for the top's count of logic cells (23,079):

.. code-block:: text

   ok   kinds: 21 groups for 21 grid points, each of 15 kinds and 38 cells (3 ties for 16 flop inputs, 7 for 43 gate inputs, one tiehi)
   ok   place: 21 groups on 21 grid points, worst cell 28.3 um from its point (group 17), at most 30.0
   ok   clock/latency: 84 spare flops at 2.097 to 2.311 ns, the design's 4149 flops of clk at 1.854 to 2.273 ns, margin 0.050 (slow, placement estimate)
   ok   reach: D measured 268.1 um, at most 290.0, worst _119341_ (sg13g2_nand2_1) at (481.9, 527.3) from group 06, over 50394 logic cells
   ok   gds/instances: 798 spares of the list placed in fec_lane as in the database
   ok   kinds: 19 groups for 19 grid points, each of 15 kinds and 38 cells (3 ties for 16 flop inputs, 7 for 43 gate inputs, one tiehi)
   ok   place: 19 groups on 19 grid points, worst cell 25.8 um from its point (group 18), at most 30.0
   ok   clock/latency: 76 spare flops at 3.237 to 3.655 ns, the design's 3197 flops of clk at 3.246 to 3.793 ns, margin 0.050 (slow, placement estimate)
   ok   reach: D measured 269.5 um, at most 290.0, worst clkbuf_2_0_0_clk_regs (sg13g2_buf_16) at (1460.4, 1491.2) from group 04, over 23077 logic cells
   ok   gds/instances: 722 spares of the list placed in fec_top as in the database

Every item passed at both levels (12 on the database, 3 on the GDS), and
``check-spares-faults`` showed the check failing on a database with one
``nand2_2`` of group 03 removed (``FAIL kinds``) and on one with a spare input
joined to a net of the logic (``FAIL inputs``).

==========================  ================  ================
Against the plan            fec_lane          fec_top
==========================  ================  ================
Groups (planned)            21 (21)           19 (19)
Spares in each group        27                27
Tie cells                   231               209
Spare cells in all          798               722
Share of placed cells       1.6%              3.0%
Group radius (30 µm)        28.3 µm           25.8 µm
D measured (290 µm)         268.1 µm          269.5 µm
==========================  ================  ================

Each group's 27 spares are 4 flops, 20 gates, a clock gate and 2 taps. The
block holds 4 × 798 + 722 = 3,914 cells of spare groups.

Before and after
----------------

Release 1.1 is r19's (the ECO's top, ``fec_top_eco1``). Flat timing is the
whole block with the lanes, func mode, from the parasitic part of ``make
signoff``.

==========================================  ==============  ==============  ==============
Figure                                      Release 1.1     Release 1.2     Release 1.2
                                            (r19)           (r21)           (r22)
==========================================  ==============  ==============  ==============
Lane: placed cells                          50,357          51,275          51,275
Lane: cell area (µm²)                       778,338         796,679         796,679
Lane: placed utilization (sign-off)         61.74%          63.08%          63.08%
Lane: wire length                           2.353 m         2.386 m         2.386 m
Lane: setup / hold (sign-off)               +0.399 / 0.091  +0.389 / 0.081  +0.389 / 0.081
Lane: static IR drop                        0.067%          0.089%          0.089%
Lane: power, workload                       18.99 mW        21.65 mW        21.65 mW
Top: placed cells                           23,388          24,357          24,356
Top: cell area (µm²)                        451,190         468,895         469,021
Top: placed utilization (sign-off)          86.00%          86.22%          86.22%
Top: utilization at the floorplan           51.78%          51.83%          51.83%
Top: wire length                            2.022 m         2.059 m         2.058 m
Top: setup / hold (sign-off)                +0.515 / 0.126  +0.613 / 0.064  +0.673 / 0.055
Flat setup, sign-off's views                +0.515 ns       +0.613 ns       +0.673 ns
Flat setup, the PDK's views                 +0.365 ns       +0.363 ns       +0.355 ns
Flat setup, chip's case                     +0.096 ns       +0.160 ns       +0.199 ns
Flat hold, sign-off's views                 +0.091 ns       +0.064 ns       +0.055 ns
Flat hold, the PDK's views                  +0.062 ns       +0.011 ns       +0.002 ns
Flat hold, chip's case                      +0.061 ns       +0.011 ns       +0.002 ns
Clock-pin slew, typical (sign-off), top     110.4 ps        91.1 ps         90.6 ps
Clock-pin slew, typical (sign-off), lane    63.8 ps         79.3 ps         79.3 ps
Clock-path slew, slow (own check), top      0.209 ns        0.213 ns        0.210 ns
Static IR drop, top                         0.516%          0.589%          0.589%
Power, workload, block                      103.02 mW       116.41 mW       116.41 mW
Strict antenna reading of the top's GDS     no gate at 200  no marker       no marker
DRC (kit deck)                              0               0               0
Metal1 density, top GDS                     26.73%          27.05%          not run
==========================================  ==============  ==============  ==============

The lane's floorplan utilization is 53.88% in all three. The kit's density
deck ran on r21's GDS only (207 window markers, release 1.1's 210). The top's moved from
51.78% to 51.83% because the counts now come from synthesis (17 flops and
their logic) and not from the ECO, with the same core and the same setting
(0.52). The spares come after the floorplan and count only in the placed
figures. Outline, pins and pin order of both levels are release 1.1's
(``make check-lef-pins`` against r19's LEFs):

.. code-block:: text

   ok   lef pins: fec_lane has the reference's outline 969.6 x 1440.18 um and its 92 pins with 116 shapes
   ok   lef pins: fec_top has the reference's outline 4090.08 x 2094.12 um and its 139 pins with 145 shapes

The top's setup at sign-off is +0.613 ns in r21 and +0.673 ns in r22, so its
repair met the 0.6 ns target again. The chip's case keeps +0.160 and
+0.199 ns, above release 1.1's +0.096 ns and below release 1.0.2's +0.402 ns.
Its two worst endpoints are the ones that the target's derivation names
(:doc:`../doc/constraints`, Setup margin for the chip): the enable of the
third buffer memory, ``u_buffer.u_bank2.u_macro/A_MEN``, +0.613 ns on
sign-off's views, +0.363 on the PDK's and +0.160 in the chip's case in r21
(+0.673, +0.355 and +0.199 ns in r22), and the burst queue's level counter
``u_collect.u_bursts.level[5]``, +0.640, +0.471 and +0.208 ns in r21 (+0.725,
+0.569 and +0.365 ns in r22). The first runs from the input
stage's ``count[2]`` through ``_12928_``, an ``inv_1`` that drives 0.21 pF at
a transition of 1.3 ns, whose delay follows the PDK's larger pin capacitances
and the fill budget, to a ``dlygate4sd3_1`` that the tree stage put at the
memory pin for hold (0.77 ns). These paths lose 0.43 to 0.47 ns, close to
the 0.50 ns that the 0.6 ns target allows for, so the chip's case keeps the
0.1 ns that the derivation leaves. In release 1.0.2 the same kind of endpoint
set the chip's case, the first memory's enable at +0.402 ns, but it had
+0.822 ns on sign-off's views, 0.2 ns more than the target.

Hold fell at the top from +0.126 to +0.064 ns in r21 and +0.055 ns in r22,
and to +0.011 and +0.002 ns on the PDK's views and in the chip's case (in r21
from ``slot_tag[11]`` to ``u_collect.u_bursts.entries[723]``, on a gated
leaf). The tree stage repairs hold to 0.13 ns, but routing took it to about
+0.03 ns in the flow's own extraction, and the routed repair stage counts hold
as missed only below zero, so the 0.053 ns by which the PDK's views read hold
shorter is not held after routing. In r22 the stage's setup repair took setup
from +0.548 to +0.620 ns and its own extraction's hold from +0.027 to
−0.036 ns, and no hold repair followed, since hold had not missed before it.
Sign-off reads +0.055 ns on the final top. Everything passes, with 2 ps to
spare on the PDK's views.

Power rose by 13%. In the lane the spares themselves take 0.50 mW, and the
tree's branches to the 21 spare gates 2.1 mW more (78 more clock buffers,
1.47 mW, and 33 more delay buffers, 0.65 mW); at the top 0.45 mW and 2.2 mW.
The lanes' share counts four times.

Hand-off
--------

r22's ``make handoff`` took 3 minutes and passed: both levels' timing views
are never optimistic by more than 0.2 ps, the lane's ``rst_n`` arc is 1.71 ns
pessimistic in func at slow as in r21 (1.28 ns in release 1.1), the top's
pairs at most 1.1 ps pessimistic in func and 10.5 ps in shift, and release
1.0's model fails the comparison. ``scripts/compare_lef_pins.py`` holds r22's
LEFs against r19's (release 1.1's):

.. code-block:: text

   ok   lef pins: fec_lane has the reference's outline 969.6 x 1440.18 um and its 92 pins with 116 shapes
   ok   lef pins: fec_top has the reference's outline 4090.08 x 2094.12 um and its 139 pins with 145 shapes

r21's LEFs gave the same (``make check-lef-pins``), and its fault case fails
on one pin moved by a track.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults
   sign-off part fec_lane: pass
   sign-off part fec_top: pass
   sign-off part layout_checks: pass
   sign-off part parasitic_checks: pass

These are r22's, with the release bars. r21's ``--record`` runs gave SIGNOFF
PASS with 29 and 30 checks (the record check is not applicable there) and the
same four parts passing.

CI
--

CI (``.ci/run`` on a fresh clone with an empty ``HOME``) passed on f88d9a0, 17
steps. On the next commit it failed once in ``scan-shift-lane`` on a truncated
``build/fec_lane/3_stitch.v``: the new CI step of the spare stage and the scan
shift both stitched the lane at once, and one read the netlist while the other
wrote it. The spare stage now waits for the scan shift (commit bba83b0), which
changes no build result.

What was not run
----------------

- No fix was laid onto the spares, so no net of a fix was routed or timed. The
  reach rests on the library's tables and the extraction's 90th percentile,
  and the clock, reset and scan connections of a fix (Flops in a fix) are
  untried.
- The spare check times the tree with the flow's placement estimate, not with
  sign-off's extraction.
- The chip's case stays +0.160 ns against release 1.0.2's +0.402 ns, for the
  reasons above. No repair beyond the flow's own was tried on those paths.
- The routed repair does not restore the hold margin for the PDK's views
  (above). A hold target there was not tried.
- The power that the open spare gates cost (about 2.7 mW a level) was not
  traded against a gate closed after the tree is built, which a tie swap on
  the routed database would do.
- Releases 1.0.2 and 1.1 were not rebuilt in this session. Their build times
  come from r17 and r19.
- The gate-level benches run without cell delays, as for release 1.1.
