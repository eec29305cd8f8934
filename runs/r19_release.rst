r18 and r19: release 1.1
========================

Release 1.1 adds two counts of dropped traffic to the top, read over the
register ring as channel 63 (:doc:`../doc/specification`, Discard counts). The
change is a functional ECO on release 1.0.2's routed top: the RTL, model and
testbench change is the patch ``eco/fec_top_eco1.patch``, and a scripted stage
lays the patched netlist's changed cones onto ``build/fec_top/final.odb`` with
every other cell left where it is (:doc:`../doc/eco`). The lanes, their views,
the ports, the pins and the floorplan are release 1.0.2's.

Run r18 is the working build, on a machine whose build folder was empty. It
first ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` on the content of commit
22d4fed (whose Makefile differs only in the order in which ``make`` starts the
parts), from 19:05 to 20:56: it built the lane, release 1.0.2's top and the
ECO, and every part passed. The clock-pin slew check's listings then showed
6,660 clock pins on the ECO's top against 6,799 on release 1.0.2's: the
stage's sweep had removed the clock tree's 79 dummy loads (``clkload*``),
which drive nothing by design, and the span buffer above one of them, and the
frozen table had excepted them with the old cones' cells. The sweep was fixed
(commit 44ad714, below), the ECO rebuilt in the same build, and the ECO signed
off again with ``--record``: first its figure checks (``--only bench,size,
placement,routing,slack,exceptions,sdc,constrained,clocks,electrical,power,
frozen,goals``), whose rows of ``runs/signoff.csv`` the release commit
carries, then the whole run and every own check on its layout. ``make
handoff`` followed.

Run r19 is the release run: a fresh clone of 44ad714, with ``build/`` linked
to an empty folder, ran::

    make -j2 signoff SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff

straight through on that commit. ``make signoff`` took 2 hours 4 minutes on
the machine's 15 cores, from 21:25 to 23:29, with r18's sign-off of the
rebuilt ECO beside it for the first hour, and exited 0. ``make handoff`` took
3 minutes and passed. Every sign-off figure of the three configurations
equals r18's, and the record check passed. ``final.def`` of the lane, of
release 1.0.2's top and of the ECO, and the ECO's ``final.v``, are identical
byte for byte to r18's. The ECO's GDS differs from r18's only in time stamps
(KLayout's layout comparison finds the two equal), so the density and antenna
readings of r18's GDS stand for r19's.

.. image:: r19_eco1_final.png
   :width: 640
   :alt: fec_top of release 1.1 routed, run r18, the ECO's cells marked

The ECO's cells are marked in magenta: 83 at the input stage in the middle of
the logic strip, among them the 17 new registers, and 114 at the
configuration's ring response in the west.

The change and its review
-------------------------

The patch adds to ``fec_input.v`` the two counts and a flag that holds a
discarded burst open to its end, to ``fec_config.v`` the response to a read
of channel 63, and to ``fec_top.v`` the wires between them. Synthesis of the
patched RTL gives 17 new registers and 17 response registers whose next state
changes (the refusal bit, n and depth of ``ring_response``).

Before the patch, the request, the specification's text and the ECO plan were
read by a reviewer who had no part in them, with the cases worked by hand.
The findings are DR-15 to DR-32 in :doc:`../doc/design_review`. Four were
serious and changed the text or the plan before the patch:

- DR-16: the read executes at any of about 25 ``clk`` edges of its window, so
  the interface now gives both counts as they stood together in one cycle of
  that window, and the model accepts exactly those pairs.
- DR-25: a new scan flop next to a synchronizer stage or at a chain's end
  breaks the crossings check or the lockup into a lane, so the stage never
  inserts there.
- DR-27: only register names survive synthesis, so the cones are cut where
  random simulation finds the routed net's value, which took the copied cells
  from 923 to 139.
- DR-28: a new flop behind a clock gate counts only while that gate is open,
  so only ungated leaves and branches are used.

Every finding has a testbench case or a check. DR-24, a write that configures
a channel at the edge at which a first beat of that channel is looked up, is
covered by a sweep in the ``counts`` test: the bench measures the design's
executing edge at the ports (5 ``clk`` edges after the update edge), hands it
to the model, and moves the write across the lookup one edge at a time, which
gave 3 bursts discarded and counted and 3 decoded and not counted. A copy of
the RTL that counts from the lookup one edge late fails it.

The ECO's bench passes all 12 runs cycle for cycle against the patched model,
with release 1.0.2's figures (2.000 bytes a cycle in the workload run, and the
rates of ``doc/rates.rst``). Coverage on the patched RTL is 99.0% of lines and
98.6% of branches, and every mutant of both sets is caught (100% and 100%).

The ECO stage
-------------

From the routed database to the GDS the stage took 675 s on 6 threads in
r18's second build (synthesis 16 s, the change's cones 14 s, the netlist
change, placement, clock, scan and routing 204 s, extraction 10 s, repair
175 s, antenna repair, fill and the final views 243 s, stream 12 s).

==================================  ==============================================================
Step                                Result (``reports/eco1.txt``, ``eco1_repair.txt``)
==================================  ==============================================================
Changed registers                   17 new, 17 with a new next-state function
Cones                               139 new cells, cut at nets that the routed top already holds
Swept                               62 cells of the response registers' old cones, 62 nets emptied;
                                    79 cells of the release that drove nothing before are kept
Placement                           every new cell on free sites, start cells locked
Clock                               4 flops on ``clknet_leaf_33_clk_regs`` (it had room), and two
                                    new ``sg13g2_buf_8`` leaves: 8 flops from
                                    ``clknet_5_25_1_clk_regs``, 5 from ``clknet_5_16_1_clk_regs``
Scan                                17 flops into chain 4 after ``u_input.count[0]``
Electrical repair                   39 buffers on the new nets (27 ``buf_2``, 12 ``buf_16``)
Buffer-tree taps                    67 inputs moved to a nearer tap of the same tree
Routing                             331 nets, 0 markers
Repair at the setup target          ECO endpoints +0.252 to +0.632 ns (target 0.6), hold +0.142 ns
                                    at fast; ``eco1__12448_`` to ``nor2_2`` and the release's
                                    ``_13370_`` to ``inv_2``, 5 nets rerouted
Final                               7 antenna diodes, fill back in
==================================  ==============================================================

The new registers sit with the input stage that steps them: their data cones
start there, and the stage places them first from the cells they connect to.
Only the 16 count bits cross the strip to the configuration's response logic,
about 1.2 mm to the west, through the repair's ``buf_16`` wire buffers. The
response cells sit at the configuration because their loads are the response
registers.

The first build's sweep
-----------------------

The first build removed 142 cells, and 80 of them were the clock tree's 79
dummy loads (``clkload*``, which drive nothing by design) and the span buffer
above one of them. The frozen table is written from the stage's list of
removed cells, so it excepted them, and sign-off passed: only the clock-pin
listings of the two tops showed it (6,660 clock pins against 6,799). Without
the dummy loads the top's setup fell to +0.497 ns at
``u_buffer.capture1[2]``, and it is +0.515 ns with them kept. The sweep now
records the cells that drive nothing before the change and leaves them, and
it stops with an error before it would remove a cell with an input on a clock
net: with the list of kept cells emptied, the stage stops on ``clkload26``.
The rebuilt top has 6,820 clock pins, release 1.0.2's and the 21 of the new
flops and leaves.

Before and after
----------------

Release 1.0.2's top is r18's rebuild, whose figures equal r17's. Flat timing
is the whole block with the lanes, in func mode.

=========================================  ==============  ==============  ==============
Figure                                     Release 1.0.2   ECO, first      Release 1.1
                                                           build
=========================================  ==============  ==============  ==============
Cells added / removed (sign-off)           –               197 / 142       197 / 62
Cells resized / moved (sign-off)           –               1 / 0           1 / 0
Nets rerouted (sign-off)                   –               595             524
Antenna diodes added by the final stage    –               6               7
Placed cells of the top                    23,246          23,307          23,388
Clock pins                                 6,799           6,660           6,820
Cell area (µm²)                            448,574         450,363         451,190
Wire length                                1.974 m         2.021 m         2.022 m
Setup, sign-off, slow                      +0.513 ns       +0.497 ns       +0.515 ns
Hold, sign-off, fast                       +0.128 ns       +0.115 ns       +0.126 ns
Flat setup, sign-off's views               +0.513 ns       +0.497 ns       +0.515 ns
Flat setup, the PDK's views                +0.458 ns       +0.394 ns       +0.365 ns
Flat setup, chip's case                    +0.402 ns       +0.120 ns       +0.096 ns
Flat hold, sign-off's views                +0.091 ns       +0.091 ns       +0.091 ns
Flat hold, the PDK's views                 +0.062 ns       +0.062 ns       +0.062 ns
Flat hold, chip's case                     +0.061 ns       +0.061 ns       +0.061 ns
Clock-pin slew, typical (sign-off)         110.4 ps        111.3 ps        110.4 ps
Clock-path slew, slow (own check)          0.204 ns        0.209 ns        0.209 ns
Static IR drop                             0.516%          0.516%          0.516%
Power, workload                            102.88 mW       102.85 mW       103.02 mW
Strict antenna reading, gates at 200+      0               0               0
Worst antenna ratio, quarter-limit run     198.95          199.90          198.95
DRC (kit deck)                             0               0               0
Scan chain 4, flops                        2,472           2,489           2,489
=========================================  ==============  ==============  ==============

Sign-off counts 524 nets whose wires differ from release 1.0.2's. The stage
destroyed the wires of 331 and the repair of 5 more. We take the others to be
nets that the detailed router changed to make room, and did not list them one
by one.

The ECO costs setup margin in the chip's case, +0.096 ns against +0.402 ns,
in two places. The ECO's own worst endpoint, ``discarded_count[7]``, reads
+0.544 ns on sign-off's views and +0.096 ns in the chip's case: its path's
small cells lose 0.45 ns to the PDK's larger pin capacitances and the fill
budget. And one of its cone inputs is ``net10221``, a net of release 1.0.2
that a ``buf_2`` (``place10222``) drives over 1.5 mm to the input stage and
the lookup. The ECO's ``nor2_2`` and the two diodes that the final stage's
antenna repair put on it raise its load from 0.266 to 0.381 pF in sign-off's
extraction and its slew from 0.85 to 1.20 ns, so the input stage's
``slot_depth[11]`` falls from +1.125 to +0.585 ns on sign-off's views and to
+0.195 ns in the chip's case. The repair stage repairs the ECO's endpoints
only, and its one change to a release cell was ``_13370_`` on the new flops'
reset, so it did not upsize that driver. Every path passes, in the chip's
case too.

The worst antenna ratios come from the strict antenna deck with each limit on
metal and via area divided by four, read from the ratios that its report gives
for each marker, on r18's GDS files. In the first build the worst was at the
input of ``eco1__12448_`` on ``net10221`` (199.90), which the second build's
antenna repair protects with two diodes. In release 1.1 the worst is release
1.0.2's own gate at 198.95, at (1,215.50, 1,703.77) µm.

Hand-off
--------

``make handoff`` wrote release 1.1's views from the ECO's database and passed:
the top's timing views are never optimistic and at most 1.1 ps pessimistic in
func (5.8 ps in shift), the lane's are as in release 1.0.2, and release 1.0's
model fails the comparison. ``fec_top.lef`` of the ECO is byte for byte the
one that the same script writes from release 1.0.2's routed top (``make
build/handoff_102/fec_top.lef HANDOFF=build/handoff_102 HANDOFF_ROOT=$PWD
HANDOFF_TOP=build/fec_top HANDOFF_RTL=rtl/fec_top.v``): the same outline
(4,090.08 × 2,094.12 µm), the same 137 signal pins with the same antenna
figures, and the same ring pins and obstructions. The routed top's own timing
at the pins differs from release 1.0.2's by at most 42 ps at a functional port
and 149 ps at a scan or reset port. r19's hand-off wrote the same LEF.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fec_top_eco1: 32 passed; not applicable: rebuilt, faults
   sign-off part fec_lane: pass
   sign-off part fec_top: pass
   sign-off part layout_checks: pass
   sign-off part parasitic_checks: pass
   sign-off part fec_top_eco1: pass
   sign-off part eco1_layout_checks: pass
   sign-off part eco1_parasitic_checks: pass

What was not run
----------------

- The ECO's setup target of 0.6 ns at its endpoints is met in the stage's own
  timing (+0.632 ns) and missed in sign-off's (+0.544 ns at
  ``discarded_count[7]``), since the stage's extraction reads that path 88 ps
  faster than sign-off's. One repair attempt was made.
- No repair looked at release paths that the ECO slowed down while they kept
  positive slack, such as ``slot_depth[11]`` above. Upsizing ``place10222``,
  or hanging the ECO's input on a buffer of its own, was not tried.
- The worst-ratio reading with a quarter of each limit is a one-off
  measurement on r18's GDS files, not a check.
- The gate-level benches of the ECO run without cell delays, as for release
  1.0.2.
- The fill budget stays an assumption (:doc:`../doc/integration`, Metal
  density). The kit's density deck on r18's ECO GDS (``make density-report
  DENSITY_GDS=build/fec_top_eco1/build/fec_top/final.gds``) gives Metal1
  26.73%, Metal2 to Metal5 6.93 to 15.92%, TopMetal1 7.76% and TopMetal2
  11.68%, with 210 window markers (release 1.0.2 in r16: 26.72%, 6.89 to
  15.87%, 7.76%, 11.56% and 202). It was not run on r19's GDS.
