r14 and r15: release 1.0.1
==========================

Release 1.0.1 makes the hand-off views of release 1.0 (commit 671b086, run
r13) usable by the chip's sign-off as delivered, and changes no RTL. Its
views of both levels are written from the routed levels with extracted
parasitics and corrected until no figure at any pin is optimistic, the top is
rebuilt with the lanes' new views, the stricter reading of the kit's antenna
deck is a part of sign-off, the density of the delivered GDS is measured, and
the lane's power comes from the traffic that a lane sees in the top's
workload.

Run r14 signed off both levels with ``--record`` in the working build: the
lane of release 1.0 (its layout is unchanged) with its corrected views and its
workload run, and the top rebuilt at commit 123671d. Its record was committed
as 83b0a36, the release commit.

Run r15 is the release run. A fresh clone of 60c5de4, with ``build/`` linked to
an empty folder, started ``make -j2 signoff SIGNOFF_FLAGS=--record``. When the
working build showed that the top's detailed router stalled with a diode on
every memory input, that make was stopped during the top's routing and the
clone was fast-forwarded to 123671d. A second start of the same make there
was stopped at the lane's final stage, and the record was left to r14. Then
``make -j2 lane-gds lane-final lane-abstract top-gds top-final`` built both
levels to GDS and views, redoing by the content stamps every stage whose
inputs had changed (the routing stages of both levels and all that follows
them). Its lane and top came out byte for byte as r14's (``final.def``,
``final.v`` and the lane's views). The clone was then fast-forwarded to
83b0a36, which changes only ``runs/signoff.csv``, so no stage was redone, and
ran::

    make -j2 signoff SIGNOFF_RUN_JOBS=4 SIGNOFF_FLAGS=--release
    make handoff

The density report and the fill estimates were run on r14's build, whose
layout is r15's.

The build from the routing stages on took 28 minutes, ``make signoff`` with
the release bars 43 minutes (the lane's sign-off and the top's after it, the
own checks beside them) and ``make handoff`` 3 minutes, on the machine's 15
cores. ``make signoff`` ended with exit status 2: every part passed but the
parasitic checks, where ``check-flat`` failed (Timing views, below).

.. image:: r15_top_final.png
   :width: 640
   :alt: fec_top routed, run r15

What changed and why
--------------------

================================  ================================================================
Change                            Reason
================================  ================================================================
Lane views from extraction,       The lane's views came from placement-estimated parasitics, and
corrected (``mk/views.mk``)       write_timing_model leaves out the 5% OCV. The top is built and
                                  signed off with them.
Top models corrected, late and    Release 1.0's models were optimistic by up to 3.12 ns at
early libraries                   ``rst_n`` and 0.30 ns on the ``dmd_data`` hold at slow.
``handoff-compare`` as a check    Any figure more than 1 ps optimistic fails, at every pin, mode
                                  and corner of both levels; release 1.0's model fails it.
Strict antenna reading in         The kit's deck counts a diode that only a higher metal joins.
``make signoff``
A diode below every memory input  The first rebuild failed the strict reading at 223 on a shared
(``flow/route.tcl``)              memory address net.
Lane workload run                 The top counted each lane at the power of its latency run.
Density report                    The block is delivered unfilled, and its density was not stated.
================================  ================================================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels passed with the release bars, their records included (every
figure of both reports equals r14's), and ``signoff/pending`` was empty.

===================================  ==============  ==============
Figure (sign-off)                    fec_lane        fec_top
===================================  ==============  ==============
Setup slack, slow, both modes        +0.399 ns       +0.165 ns
Hold slack, fast, both modes         +0.091 ns       +0.093 ns
Clock latency, slow / skew           2.01 / 0.40 ns  3.43 / 0.68 ns
Clock-pin slew, typical              63.8 ps         119.5 ps
Static IR drop                       0.067%          0.517% (6.20 mV)
Power, workload                      18.99 mW        103.0 mW
Placed cells                         50,357          23,299
Logic cells                          43,311          14,293
Die area                             1,396,398 µm²   8,565,118 µm²
DRC markers                          0               0
===================================  ==============  ==============

The lane's layout is release 1.0's, and its picture is r13's
(``r13_lane_final.png``, the same file).

Worst paths (setup at slow, hold at fast):

.. code-block:: text

   fec_lane  setup  +0.3994  rst_n -> u_berlekamp.u_clock_gate.u_cell (GATE)
   fec_lane  hold   +0.0909  syndromes[215]$_DFF_PN0_ -> u_berlekamp.delta_companion[37]$_DFF_PN0_
   fec_top   setup  +0.1645  u_collect.u_bursts.read_pointer[0]$_DFFE_PN0P_ -> u_collect.u_bursts.level[5]$_DFFE_PN0P_
   fec_top   hold   +0.0932  u_config.copy[1]$_DFFE_PP_ -> u_config.entry[10].fields[22]$_DFF_PN0_

Timing views against their routed levels
----------------------------------------

``make handoff`` ran ``handoff-compare`` on both levels. Each figure is in ps;
optimism is the view's figure against the routed level's, positive where the
view would let a path pass that the routed level fails.

.. code-block:: text

   pass fec_lane_func_slow: 348 figures at 87 ports, most optimistic +0.2 ps, most pessimistic 1279.7 ps, 1 ports over 0.25 ns pessimistic
        pessimistic 1279.7 ps at rst_n (clk setup fall)
   pass fec_lane_func_typ: 348 figures at 87 ports, most optimistic +0.1 ps, most pessimistic 785.4 ps, 1 ports over 0.25 ns pessimistic
        pessimistic 785.4 ps at rst_n (clk setup fall)
   pass fec_lane_func_fast: 348 figures at 87 ports, most optimistic +0.1 ps, most pessimistic 505.6 ps, 1 ports over 0.25 ns pessimistic
        pessimistic 505.6 ps at rst_n (clk setup fall)
   pass fec_lane_shift_slow: 346 figures at 87 ports, most optimistic +0.2 ps, most pessimistic 1.1 ps
   pass fec_lane_shift_typ: 346 figures at 87 ports, most optimistic +0.1 ps, most pessimistic 1.1 ps
   pass fec_lane_shift_fast: 346 figures at 87 ports, most optimistic +0.1 ps, most pessimistic 1.1 ps
   pass fec_top_func_slow: 526 figures at 133 ports, most optimistic -0.9 ps, most pessimistic 1.1 ps
   pass fec_top_func_typ: 526 figures at 133 ports, most optimistic -0.9 ps, most pessimistic 1.1 ps
   pass fec_top_func_fast: 526 figures at 133 ports, most optimistic -0.9 ps, most pessimistic 1.1 ps
   pass fec_top_shift_slow: 533 figures at 133 ports, most optimistic -0.9 ps, most pessimistic 10.3 ps
   pass fec_top_shift_typ: 533 figures at 133 ports, most optimistic -0.9 ps, most pessimistic 8.0 ps
   pass fec_top_shift_fast: 533 figures at 133 ports, most optimistic -0.9 ps, most pessimistic 3.3 ps

``check-views-fault`` times release 1.0's func model at slow
(``tests/cases/views``) against the same routed top, and the comparison fails:

.. code-block:: text

   FAIL release_1.0_func_slow: 526 figures at 133 ports, most optimistic +3101.6 ps, most pessimistic 762.7 ps, 133 ports optimistic by over 1 ps, 56 ports over 0.25 ns pessimistic
        optimistic +3101.6 ps at rst_n (clk setup rise)
        optimistic +843.0 ps at scan_out[7] (clk max rise)
        optimistic +779.7 ps at ring_shift (ring_clk setup fall)
        optimistic +779.4 ps at ring_update (ring_clk setup rise)
        optimistic +775.1 ps at mac_data[25] (clk max fall)
        pessimistic 762.7 ps at scan_out[7] (clk min rise)
        pessimistic 701.2 ps at mac_data[25] (clk min fall)
        pessimistic 693.0 ps at mac_data[20] (clk min fall)
        pessimistic 688.5 ps at mac_data[22] (clk min fall)
        pessimistic 686.2 ps at mac_data[0] (clk min fall)

Before and after, each view against its own routed level (release 1.0's
against r13's layout):

==================================  =====================  =====================
Figure (func, slow)                 Release 1.0            Release 1.0.1
==================================  =====================  =====================
Lane views, source                  placement estimate     extraction, corrected
Lane views, most optimistic         +0.59 ns (hold,        +0.2 ps
                                    ``scan_in[0]``)
Top model, most optimistic          +3.12 ns (``rst_n``),  −0.9 ps (never
                                    +0.30 ns (hold,        optimistic)
                                    ``dmd_data``)
Top model, most pessimistic         65 ps                  1.1 ps
Top model, files a mode and corner  1                      2 (late and early)
==================================  =====================  =====================

The lane's ``rst_n`` arc is 1.28 ns pessimistic in the functional mode at
slow, since one library serves both modes and the shift mode bounds that
input without clock latency. The top's paths from ``u_core_reset`` to the
lanes keep 2.00 ns of setup slack with it.

The top's slack, before and after:

=====================================  ==============  ==============
Top, sign-off                          r13             r15
=====================================  ==============  ==============
Setup, slow                            +0.327 ns       +0.165 ns
Hold, fast                             +0.084 ns       +0.093 ns
Flat, sign-off's views, setup / hold   +0.327 /        +0.165 /
                                       +0.084 ns       +0.091 ns
Flat, the PDK's views, setup / hold    +0.126 /        −0.035 /
                                       +0.035 ns       +0.045 ns
=====================================  ==============  ==============

The flat check on the PDK's own views fails at
``u_collect.u_bursts.level[5]``, a 9 ns path of the collect queue's level
counter. The top's region reads about 0.2 ns lower on those views, and the
diodes on the long memory nets moved cells in the logic strip: the flow's own
setup figure after its ECO stage was +0.361 ns on the rebuild without them
and +0.194 ns with them.

Antennas
--------

The strict reading (``check-antenna-strict``, 4 threads, about 15 minutes)
reports only gates at or above a rule's limit, so release 1.0's worst ratio
was read once more with a run-time copy whose selection was lowered to a
quarter of each limit (a one-off measurement, not a check).

=====================================  =====================  ==============
Top GDS                                Gates at or over 200   Worst ratio
=====================================  =====================  ==============
Release 1.0 (r13)                      0                      196.27 (Ant.b,
                                                              Metal5)
Rebuild with the lanes' new views      10 (5 rules, 2 gates)  223.23 (Ant.b,
                                                              Metal3 and up)
r14 and r15, diodes on long memory     8                      202.11 (Ant.b,
nets                                                          Metal4)
=====================================  =====================  ==============

The 223.23 sat on two gates inside ``u_buffer.u_bank1``, on ``A_ADDR[9]``,
which one ``sg13g2_buf_16`` drives into two memories side by side. The
memories' LEF gives the gates' area, but check_antennas allows a net with the
driver's diffusion a far higher ratio on every layer, so the flow's repair
left it. A diode below every driven memory input (244) stalled the detailed
router in its fourth iteration (30 minutes at 8.6 GB, against 1.2 minutes for
that iteration in r13), and was stopped. Diodes on the memory inputs whose
nets span 100 um or more (99, ``flow/route.tcl``) routed in the usual time,
and the strict reading passes with no ratio over 220. No via ratio reached
its limit of 20 (worst 10.36 on release 1.0).

Density
-------

``make density-report`` ran the kit's density deck (4 threads, about 21
minutes) on r14's GDS:

.. code-block:: text

   layer       density     min     max  global
   Activ        32.55%   35.00   55.00  below
   GatPoly      20.84%   15.00       -  within
   Metal1       26.71%   35.00   60.00  below
   Metal2       13.82%   35.00   60.00  below
   Metal3       15.90%   35.00   60.00  below
   Metal4       15.37%   35.00   60.00  below
   Metal5        6.99%   35.00   60.00  below
   TopMetal1     7.80%   25.00   70.00  below
   TopMetal2    11.68%   25.00   70.00  below
   209 markers in 13 rules (8 global, 201 in 800 um windows of Metal1 to Metal5)

Release 1.0's GDS measured within 0.1 point of these on every layer. The block
is delivered without fill, and the chip's fill covers it
(``doc/integration.rst``, Metal density). OpenROAD's ``density_fill`` with the
platform's rules added 264,595 shapes to release 1.0's top, and OpenRCX
extracted the same SPEF with and without them, so a fill of the block's own
would not show in any timing figure here either. Flat timing on sign-off's
views with every capacitance scaled (``make flat-fill-estimate``):

=========  =================  =================
Scale      Setup, slow        Hold, fast
=========  =================  =================
1.00       +0.165 ns          +0.091 ns
1.02       +0.085 ns          +0.091 ns
1.05       −0.034 ns          +0.090 ns
1.10       −0.231 ns           +0.090 ns
=========  =================  =================

Power
-----

=====================  ==================  ==================
Figure (typical)       r13                 r14 and r15
=====================  ==================  ==================
Lane run               latency             workload
Lane power             20.53 mW            18.99 mW
Internal / switching   14.62 / 5.90 mW     13.96 / 5.03 mW
Clock                  8.38 mW             8.19 mW
Top power, workload    109.2 mW            103.0 mW
Top supply current     91.0 mA             85.9 mA
=====================  ==================  ==================

The lane's workload run builds the traffic of one lane in the top's workload
(``tb/fec_lane_tb.sv``). ``scripts/lane_traffic`` measured both at the lane
ports with Verilator: 2.103 codewords per 1,000 cycles on the top's four
lanes together against 2.109 on the lane run, 18.5 and 18.3 true errors a
codeword, outcome clean, corrected and failed 0.18, 0.70 and 0.12 in both.
The script fails on the lane's latency and stream runs and on the top's
backpressure run. The lane is a mean of the four positions that the top's
lanes take in the collect order; the copies in the top see different error
mixes.

Not run
-------

- No setup margin or ECO was run for the flat check on the PDK's views. After
  r15 the working build tried a span of 300 um for the memory diodes (19
  diodes) to see whether fewer of them keep the collect queue's slack; its
  detailed routing stalled as the run with 244 did (11 minutes in one
  iteration at 90%) and was stopped. So the router's stall does not follow
  the number of diodes, and the 99 of this release routed in the usual time
  twice (r14 and r15).
- The density was measured on r14's GDS, streamed from the same DEF as r15's
  (``final.def`` and ``final.v`` of both levels are identical byte for byte),
  not on r15's own GDS.
- The integration figures (``scripts/integration_figures.py``) and the fill
  estimates (``make flat-fill-estimate``) were run on r14's build.
- No extraction here counts fill, so the fill's effect is bounded only by the
  scaled-capacitance runs.
