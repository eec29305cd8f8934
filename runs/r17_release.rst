r16 and r17: release 1.0.2
==========================

Release 1.0.2 gives the block the setup margin that the chip takes from it.
The chip times the block flat on the PDK's own cell views after filling the
die, and on release 1.0.1 (commit 83b0a36, run r15) that case failed by
0.234 ns at the collect queue's level counter. This release makes that case an
own check of ``make signoff``, shortens the collect queue's path in the RTL,
aims the top's routed repair at a setup target derived from the case, keeps
the antenna diodes off the logic strip's cells, removes the cause of the
detailed router's stalls, and writes antenna figures into both abstracts.

Run r16 built both levels and signed them off with ``--record`` in the working
build, at commit 983566c (the content of the release commit but for the
hand-off LEF script and the documents). Its record was committed as 6efcf15.
``make handoff`` on r16 then failed its stream check, on a TopMetal1 wire of
``scan_in[1]`` between the west ring and the die edge that the LEF did not
block, and ``flow/handoff_lef.tcl`` was fixed (d1bdd9e). A release run started
on 6efcf15 was stopped during the lane's routing for that reason.

Run r17 is the release run: a fresh clone of d1bdd9e, with ``build/`` linked
to an empty folder, ran::

    make -j2 signoff SIGNOFF_RUN_JOBS=4 SIGNOFF_FLAGS=--release
    make handoff

straight through on that commit.

``make signoff`` took 1 hour 40 minutes on the machine's 15 cores (from
12:41 to 14:21: the lane's build, its sign-off beside the top's build, then the
top's sign-off and the own checks) and exited 0. ``make handoff`` took 3
minutes and passed. Both levels came out as r16's: ``final.def`` and
``final.v`` of both levels, the lane's abstract and views, and the hand-off
``fec_top.lef`` are identical byte for byte, and every figure of both sign-off
reports equals r16's. The GDS files differ only in their time stamps, so the
density and antenna readings of r16's GDS stand for r17's.

.. image:: r17_top_final.png
   :width: 640
   :alt: fec_top routed, run r17

What changed and why
--------------------

================================  ================================================================
Change                            Reason
================================  ================================================================
``check-flat-fill`` in the        The chip's case (the PDK's views, 5% more capacitance) failed by
parasitic checks                  0.234 ns on r15 and no check saw it.
Collect queue RTL (f610c03)       Its path ran 8.5 ns: read pointer, 32-entry read multiplexer,
                                  depth − 1, compare, retire, level adder.
Setup target 0.6 ns at global     The chip's case took up to 0.50 ns from the top's endpoints
route and in the ECO              near its worst on r15.
Diodes on free sites              Legalizing them among placed cells moved logic of the strip
                                  (the flow's post-ECO setup fell from +0.361 to +0.194 ns).
Strap tracks closed to global     Guides in the 5 µm gaps of the TopMetal2 strap pairs stalled the
routing                           detailed router (below).
Antenna figures in the abstracts  The chip's antenna repair, and the top's for the lanes, did not
                                  see the gates behind a pin.
Top-layer wiring outside the      r16 routed one TopMetal1 wire there, which the LEF left open.
ring blocked in the LEF
================================  ================================================================

The collect queue's path
------------------------

On r15 the top's worst endpoint on the PDK's views was
``u_collect.u_bursts.level[5]`` (−0.035 ns, −0.234 ns with the fill budget).
The path starts at ``read_pointer[0]``, which selects the head entry out of 32
clock-gated entries spread along the logic strip (2 ns of buffering for its
fanout, then the NAND tree), subtracts one from the head's depth, compares it
with the codeword count to form ``retire``, and only then adds or subtracts
one from the level (2.9 ns after ``retire``). The entries now hold depth − 1,
formed at write where the depth arrives early, and the level's two
neighbours are formed before ``retire`` selects one. Both changes keep every
cycle: sign-off's design, bench (15 of 15), coverage (lines 99.0%, branches
98.5%) and mutants (100% / 100%) pass on the RTL, and the top bench's figures
equal r15's (bytes per cycle 2, 1, 1.998, 1.491; with trials 1, 1.73, 1.295).
On r16 the endpoint reads +1.131 ns on sign-off's views and +0.756 ns in the
chip's case.

Setup margin
------------

``doc/constraints.rst`` (Setup margin for the chip) derives the target from
r15's endpoints. ``scripts/view_offsets.py`` compares the flat sessions
endpoint by endpoint; the loss is the slack on sign-off's views less the slack
in the other session, for the endpoints within 1 ns of each region's worst
(func, slow).

=========  ===========  ============================  ============================
Run        Region       The PDK's views, loss (ns)    Chip's case, loss (ns)
=========  ===========  ============================  ============================
r15        fec_top      0.02 to 0.30 (106 endpoints)  0.02 to 0.50, median 0.07
r15        each lane    0.06 to 0.27 (about 640)      0.10 to 0.42, median 0.36
r16        fec_top      0.02 to 0.21 (262 endpoints)  0.02 to 0.42, median 0.05
r16        each lane    0.06 to 0.27 (about 640)      0.10 to 0.42, median 0.36
=========  ===========  ============================  ============================

On r16 the largest losses in the chip's case fall on ``u_buffer.u_bank0``'s
``A_MEN`` (0.42 ns, from ``u_input.capacity[1]``), ``dsp_byte[6]`` (0.41 ns)
and ``u_bank1``'s ``A_MEN`` (0.40 ns). The top's ECO began at +0.508 ns of
its own figure and a hold miss of −0.020 ns at fast: setup repair stopped at
the target's first endpoint, ``u_buffer.capture1[2]`` behind ``u_bank1``'s read
output (RSZ-0062, one cell resized), and hold repair added 56 buffers, which
left +0.488 ns. Sign-off reads +0.513 ns there.

Slack before and after
----------------------

Flat timing of the whole block, func mode (setup at slow, hold at fast), by
region. The own figure is each level's sign-off slack.

=========================  ===========  ===========  ===========  ===========
Setup (ns)                 r15 top      r15 lanes    r16 top      r16 lanes
=========================  ===========  ===========  ===========  ===========
Sign-off, own              +0.165       +0.399       +0.513       +0.399
Flat, sign-off's views     +0.165       +1.083       +0.513       +1.083
Flat, the PDK's views      −0.035       +0.860       +0.458       +0.860
Chip's case                −0.234       +0.690       +0.402       +0.690
=========================  ===========  ===========  ===========  ===========

=========================  ===========  ===========  ===========  ===========
Hold (ns)                  r15 top      r15 lanes    r16 top      r16 lanes
=========================  ===========  ===========  ===========  ===========
Sign-off, own              +0.093       +0.091       +0.128       +0.091
Flat, sign-off's views     +0.093       +0.091       +0.128       +0.091
Flat, the PDK's views      +0.045       +0.062       +0.076       +0.062
Chip's case                +0.045       +0.061       +0.077       +0.061
=========================  ===========  ===========  ===========  ===========

The chip's case passes in shift too (setup +3.623 ns, hold +0.061 ns). With
more capacitance on the PDK's views (``make check-flat-fill
FLAT_FILL_BUDGET=...``, func): 1.10 gives setup +0.177 ns, 1.13 +0.050 ns, 1.14 +0.006 ns, and 1.20
fails by 0.302 ns; hold stays at +0.058 ns or more up to 1.30. ``check-flat-fill-fault``
(3.0) fails as it must, in every region.

The router's stall
------------------

The top's detailed router stalled on release 1.0.1's placement with a diode
below every memory input (244) and with a 300 µm span (19), and routed with
the 100 µm span (99). Read from the logs and reproduced from r15's
``4_cts.odb`` (the same iteration counts on 4 threads as on 6):

- The top's TopMetal2 straps come in VSS and VDD pairs 5 µm apart, every
  75.6 µm. A TopMetal2 wire needs 2 µm width and 2 µm spacing, so nothing fits
  in a gap, but the global router removes only the tracks under a strap and
  gave long nets guides in the gaps: 32 with 99 diodes, 29 with 19 and 23 with
  244, up to 1,325 µm long.
- Those nets short to the straps. After iteration 3 of the 300 µm run 100
  markers were left, 60 of them on TopMetal2. With 100 or fewer markers the
  router switches to its guides-tiles flow, which gives each marker a worker
  box of its net's whole guide. One worker spanned 1,850 × 43 µm
  (``A_ADDR[9]`` of bank0 and bank1, 38 of its markers, and a second gap guide
  merged with it) and ran on one thread for 11 minutes while the others
  idled. With 244 diodes the box was 3,082 × 65 µm and memory reached 7.7 GB.
- The diode set only decides whether such a marker survives into iteration
  3; r15's set also had gap guides and TopMetal2 shorts, which happened to
  clear in 12 s. The installed router has no option to bound that flow.

``flow/strap_tracks.tcl`` closes every TopMetal1 and TopMetal2 track within
spacing plus half a width of a strap, a pair and its gap as one region, before
global routing and before the ECO's incremental routing (29 TopMetal2 and 112
TopMetal1 regions; TopMetal2 capacity 50,906 to 42,604, overflow 0).

======================================  ========  =======================================  ==================
Placement and diodes                    Threads   Iterations 0 to 3 (markers)              Detailed routing
======================================  ========  =======================================  ==================
r15, 99 diodes, before the fix          6         8,913 / 1,501 / 1,110 / 38               5:42
r15's placement, 19 diodes, before      6         8,639 / 1,465 / 1,085 / 100              24:34, 11 min in
                                                                                           one worker
r15's placement, 19 diodes, fixed       4         8,448 / 1,289 / 1,055 / 11               7:27
r15's placement, 99 diodes, fixed       4         8,775 / 1,292 / 1,035 / 15               9:33 (shared)
r15's placement, 244 diodes, fixed      4         8,508 / 1,245 / 1,006 / 26               8:35 (shared)
r16, 47 diodes (the release's set)      6         8,141 / 1,219 / 965 / 21                 5:32
r17, 47 diodes (the same layout)        6         8,141 / 1,219 / 965 / 21                 6:15
r16's placement, 19 diodes (300 µm)     4         7,939 / 1,194 / 1,045 / 8                8:13
r16's placement, 230 diodes (50 µm)     4         8,045 / 1,255 / 1,040 / 20               9:44
======================================  ========  =======================================  ==================

Every run ended with 0 markers but the stopped one. "Shared" runs had another
8-thread route beside them, and r17's ran beside the lane's sign-off. The runs on r16's
placement used the working build's ``4_cts.odb`` and the committed route
stage with only the diode span changed; their layouts were not kept.

Antennas
--------

The diodes are legalized with every other cell locked. r16 placed 360 at the
lane pins and 47 below memory inputs on nets of 100 µm or more (99 on r15's
placement), and the strict reading of the top's GDS has no gate at a ratio of
200 or more (r15: 8, up to 202.11). A one-off reading with a quarter of each
limit, as for release 1.0, gives the worst ratio: 198.95 on Ant.b at Metal4
(r15's run of that reading was not made; release 1.0 had 196.27).

Both abstracts carry antenna figures (``flow/antenna_figures.tcl``). The lane's
abstract differs from release 1.0.1's only in those lines, and
``fec_top.lef`` differs from release 1.0.1's in those lines and in three
TopMetal1 obstructions outside the west ring (``scan_in[1]``'s wire and vias
at x = 0.82 to 2.46 µm, y = 1,511.18 to 1,527.10 µm): outline, pins and ring
pins are the same. A check built from ``final.def`` and the LEF text alone
(wire shapes decoded from the DEF, gate and diffusion areas from the kit's
cell and SRAM LEFs) agrees with the generator on every signal pin, the lane's
90 on r15's layout (which r16 kept) and the top's 137 on r16's, to 0.00002
µm². Three pins of each level (µm²; generator and check agree on each figure):

==============================  ==========  ==========  =================
Lane pin (r15 = r16 layout)     Gate        Diffusion   Metal4 / Metal3
==============================  ==========  ==========  =================
``dsp_byte[0]`` (buf_2 only)    0.2132      –           35.93 / 65.94
``dsp_byte[1]`` (with diode)    0.2132      2.0154      35.93 / 2.61
``col_count[0]`` (output)       –           0.7068      1.90 / 0.64
==============================  ==========  ==========  =================

==============================  ==========  ==========  =================
Top pin (r16)                   Gate        Diffusion   Metal4 / Metal3
==============================  ==========  ==========  =================
``clk`` (two buf_16)            2.9016      –           92.74 / 21.24
``test_mode`` (dlygate4sd3_1)   0.1092      –           1.57 / 4.99
``mac_data[0]`` (buf_2 output)  –           0.7068      2.47 / 0.25
==============================  ==========  ==========  =================

The figures follow from the kit's cell LEF: the gate areas of
``sg13g2_buf_16`` (A, 1.4508, twice on ``clk``), ``sg13g2_buf_2`` (A, 0.2132)
and ``sg13g2_dlygate4sd3_1`` (A, 0.1092), and the diffusion of
``sg13g2_buf_2``'s X (0.7068) and of ``sg13g2_antennanp`` (2.0154). The
generator stops on a LEF pin that the block lacks
and on a connected signal pin with neither gate nor diffusion (both seen on
drawn cases). With the new lane abstract, ``check_antennas`` on the top reads
a lane pin's gate area on 143 of the 145 nets to lane inputs (the other two
are the lanes' ``test_mode``, open inside the lane), against none before.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults
   sign-off part fec_lane: pass
   sign-off part fec_top: pass
   sign-off part layout_checks: pass
   sign-off part parasitic_checks: pass

Both levels passed with the release bars, their records included (every
figure equals r16's in ``runs/signoff.csv``), and ``signoff/pending`` was
empty. The project's own checks all passed: four-state reset runs, TopMetal2
spacing, scan shift through every chain (lane 2, top 9), the floorplan and
scan targets on both routed levels, the feed points, the strict antenna
reading (0 markers), clock-pin slew (worst 0.204 ns at slow on the top,
0.189 ns in the lane, limit 0.25 ns), and flat timing on sign-off's views, on
the PDK's views and in the chip's case, each in both modes at slow and fast.
``make handoff``: both levels' views are never more than 0.2 ps optimistic
(the top's pairs at most 1.1 ps pessimistic in func, 5.7 ps at ``rst_n`` in
shift), and release 1.0's model fails the comparison by up to 2.96 ns.

=========================  ===============  ===============
Figure                     fec_lane         fec_top
=========================  ===============  ===============
Setup slack, slow          +0.399 ns        +0.513 ns
Hold slack, fast           +0.091 ns        +0.128 ns
Clock-pin slew, typical    63.8 ps          110.4 ps
Static IR drop             0.067%           0.516%
Power, workload            18.99 mW         102.9 mW
Placed cells               50,357           23,246
Cell area                  778,338 µm²      448,574 µm²
Wire length                2.353 m          1.974 m
=========================  ===============  ===============

What was not run
----------------

- The fill budget is an assumption. No extraction here counts fill shapes, so
  the chip's case scales sign-off's capacitance instead.
- The routing times on r16's placement with other diode sets come from the
  route stage alone; those layouts were not taken through the ECO or signed
  off.
- The quarter-limit antenna reading is a one-off measurement, not a check.
- With the strap tracks closed, 10 short TopMetal1 guides (7 to 86 µm) still
  lay in strap-pair gaps in a test on r15's placement (19 diodes), and the
  router's guides-tiles flow can still give a long guide that keeps a marker
  into iteration 3 a worker of its whole length (one Metal5 worker of
  1,246 µm took 55 s in the test with 99 diodes).
- The top's ECO stopped at +0.488 ns of its own figure against its 0.6 ns
  target; its setup repair found no move on the SRAM read path to
  ``u_buffer.capture1[2]``, and its hold repair (56 buffers) took 0.02 ns.
- The density report ran on r16's GDS (a copy of the working build's
  ``final.gds``), not on r17's own: Metal1 26.72%, Metal2 to Metal5 6.89 to
  15.87%, TopMetal1 and TopMetal2 7.76% and 11.56%, 202 window markers (r14:
  201).
