Release 1.2.1
=============

Release 1.2.1 of the upstream burst decoder is commit 9108af8. It is release
1.2's block (commit f88d9a0): the same RTL, constraints, flow and settings,
and so the same layout, with ``scan_en`` given its own reason in the
sign-off configurations and timed on its own for the chip. It is the hard
macro ``fec_top``, with four hardened ``fec_lane`` partitions and eight SRAMs
inside, on IHP SG13G2 at 102.4 MHz. Run r23 built it from a fresh clone with
``build/`` linked to an empty folder and signed off ``fec_lane`` and
``fec_top`` with the release bars, in one ``make signoff`` that exited 0 with
every own check passing, and gave release 1.2's run r22 figures at both
levels (``runs/r23_release.rst``).

Changes since release 1.2
-------------------------

- ``signoff/fec_lane.toml`` and ``signoff/fec_top.setup.toml``: ``test_mode``
  keeps the static crossing entry, set for a whole test or functional
  session. ``scan_en`` has an entry of its own, for the functional mode where
  it is held low, whose reason says that within a test it is high for each
  shift and low for each capture and where those changes are timed. The
  exception table of :doc:`constraints` says the same.
- :doc:`integration` (Scan enable) gives ``scan_en``'s measured timing in
  place of the shift budget of 0.2 and 20 ns that no run had backed: from the
  pin to all 20,090 scan enable pins that it reaches, flat through the lanes,
  its latest arrival at slow (12.415 ns) and earliest at fast (1.926 ns), and
  the setup and hold times at the pin (9.450 ns and −0.107 ns at worst). The
  hand-off views carry no arc of ``scan_en``, as before.
- ``scripts/integration_figures.tcl`` fails when a port that a row of the
  integration notes names has no timed path of its own, so that no row can
  carry another port's figures; it failed on release 1.2's row
  ``scan_en``, ``scan_in`` before that row was split.
- Documents: the ring, reset and rate passages of :doc:`interface`,
  :doc:`specification` and :doc:`rates` that were false or left a case open.

The release commit's ``runs/signoff.csv`` is release 1.2's, from run r21, and
r23's sign-off compared its figures with it (the record check passed at both
levels).

Release 1.2
-----------

Release 1.2 is commit f88d9a0, built and signed off by run r22
(``runs/r22_release.rst``). It is built by the main flow from RTL that holds
release 1.1's discard counts, with spare cells in the base layers of both
levels for metal-only changes.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (commit 44ad714, runs r18 and r19, ``runs/r19_release.rst``) laid
the discard counts onto release 1.0.2's routed top by an ECO. Release 1.2 is
the full-layer revision that follows it.

- The counts are in the source. ``rtl/``, ``model/`` and ``tb/`` took
  release 1.1's patch, and each file equals release 1.1's patched copy byte
  for byte. The top testbench runs ``counts`` with its other tests. Nothing
  else in the RTL changed, and the RTL is frozen again at commit 6d5b260,
  whose RTL the release holds.
- The ECO's patch, stage, make targets and sign-off configuration left the
  repository. ``flow/eco_cones.py``, ``flow/eco_netlists.tcl`` and
  ``flow/marked_picture.py`` stay for the next change (:doc:`eco`).
- Both levels carry spare-cell groups (:doc:`specification`, Spare cells):
  21 in the lane and 19 at the top, each of 27 spares (4 scan flops with
  reset, 20 gates, a clock gate and two taps of the core reset and the scan
  enable) and 11 tie cells, placed after global placement on a grid over the
  logic area, so that a fix of about 20 gates and 4 flops finds its cells
  within 290 µm of any logic cell. ``make check-spares`` checks them on both
  routed levels and their GDS.
- The plan was reviewed before the flow changed (:doc:`design_review`,
  Release 1.2 spare cells, DR-33 to DR-39).
- The outline, pins and pin order of both levels are release 1.1's. The
  floorplan's settings are unchanged, and so is the lane's utilization at the
  floorplan (53.88%). The top's is 51.83% against 51.78%, because the counts
  now come from synthesis. The spares come after the floorplan.

Contents
--------

==========================  ================================================================
Item                        Where
==========================  ================================================================
RTL                         ``rtl/``, top ``fec_top``, partition ``fec_lane``
Reference model, benches    ``model/``, ``tb/``
Constraints                 ``constraints/``, modes func and shift at both levels
Flow                        ``flow/`` (OpenROAD Tcl), ``Makefile`` and ``mk/``; the spare
                            stage in ``flow/spares.tcl``
Sign-off configuration      ``signoff/`` (the locked limits and the top's feed points)
Own checks                  ``scripts/``, the spare check in ``scripts/check_spares.tcl``
Hand-off views              ``make handoff`` into ``build/handoff`` (:doc:`integration`, Views)
Documents                   ``doc/`` and the run records in ``runs/``
==========================  ================================================================

The hand-off views are built, not committed: the GDS of ``fec_top`` with the
lanes and SRAMs merged in, its LEF abstract with antenna figures, a late and
an early Liberty model for each mode and corner, the Verilog netlists of both
levels with their SPEF for each corner, and the chip's SDC for each mode. Each
level's list of spares, with group, cell and place, is
``build/LEVEL/reports/spares.txt``.

Rebuilding
----------

From a clone of the release commit, with the PDK in ``$PDK_ROOT``, the
OpenROAD flow platform in ``$FLOW_HOME`` and ``build/`` linked to an empty
folder::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make handoff
    make density-report

The first command builds both levels from the RTL to GDS and runs sign-off and
the project's own checks on them (2 hours 1 minute in r22; r23 built the
layouts in 1 hour 37 minutes and then ran it in 59 minutes). The second writes and
checks the views, the third measures the density of the delivered GDS. The
flow runs the lane at 8 threads and the top at 6, and repeats its results only
at those counts.

The earlier releases build from their own commits with the same three
commands. Their ``make signoff`` runs do more, because each holds the flow of
its day:

=========  ========  ==================  ==================================================
Release    Commit    ``make signoff``    What it builds and signs off
=========  ========  ==================  ==================================================
1.1        44ad714   2 h 4 min (r19)     the lane, release 1.0.2's top, and the ECO on that
                                         top in ``build/fec_top_eco1/build/fec_top``, with
                                         sign-off of ``fec_lane``, ``fec_top`` and
                                         ``fec_top_eco1``; ``make handoff`` writes the views
                                         from the ECO's database, and its density report
                                         takes ``DENSITY_GDS=build/fec_top_eco1/build/
                                         fec_top/final.gds``
1.0.2      d1bdd9e   1 h 40 min (r17)    the lane and the top, with sign-off of both;
                                         ``make handoff`` writes the views from the top
=========  ========  ==================  ==================================================

The times were measured on this machine's 15 cores. Neither release was
rebuilt for release 1.2 or 1.2.1.

Sign-off
--------

Run r23 (``runs/r23_release.rst``) gives these verdicts, with every check
passing under the release bars and ``signoff/pending`` empty, and every
figure below equal to release 1.2's run r22:

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults

================================  ==============  ==============  ==============
Figure                            fec_lane        fec_top 1.2.1   fec_top 1.1
================================  ==============  ==============  ==============
Setup slack, slow                 +0.389 ns       +0.673 ns       +0.515 ns
Hold slack, fast                  +0.081 ns       +0.055 ns       +0.126 ns
Static IR drop                    0.089%          0.589%          0.516%
Power, workload, typical          21.65 mW        116.4 mW        103.0 mW
Placed cells                      51,275          24,356          23,388
Spare groups / cells              21 / 798        19 / 722        –
Spare reach D measured            268.1 µm        269.5 µm        –
Die                               969.60 ×        4,090.08 ×      4,090.08 ×
                                  1,440.18 µm     2,094.12 µm     2,094.12 µm
================================  ==============  ==============  ==============

The project's own checks all passed on both levels: four-state reset runs,
TopMetal2 spacing, clock-pin slew, scan shift through every chain (top chains
of 2,473 to 2,475 flops and the ring's 73), flat timing on sign-off's cell
views, on the PDK's own views and on the PDK's views with the fill budget, the
floorplan and scan targets on both routed levels, the feed points against the
built ring, the strict antenna reading of the top's GDS (no marker), the spare
check on both levels and their GDS with its fault cases, and the comparison of
both levels' timing views with their routed levels.

=======================================  ==================  ==================
Flat timing of the whole block, 1.2.1    Setup, slow         Hold, fast
=======================================  ==================  ==================
Sign-off's views                         +0.673 ns           +0.055 ns
The PDK's views                          +0.355 ns           +0.002 ns
The PDK's views, fill budget (5%)        +0.199 ns           +0.002 ns
=======================================  ==================  ==================

Release 1.1's figures in the same three sessions are +0.515, +0.365 and
+0.096 ns of setup and +0.091, +0.062 and +0.061 ns of hold. r21, the
``--record`` run of release 1.2's content, built a top that differs from
r22's and r23's from the global route on, with +0.613, +0.363 and +0.160 ns of setup and
+0.064, +0.011 and +0.011 ns of hold.

Open and estimated
------------------

- The chip's case keeps +0.199 ns of setup at the top (+0.160 ns in r21),
  against +0.402 ns in release 1.0.2 (and +0.096 ns in release 1.1). Its worst
  endpoint is the third buffer memory's enable, which loses 0.47 ns to the
  PDK's views and the fill budget, about the 0.50 ns that the top's 0.6 ns
  target allows (``runs/r22_release.rst``).
- Hold at the top is +0.055 ns at sign-off and +0.002 ns on the PDK's views
  and in the chip's case, because the routed repair counts hold as missed only
  below zero and does not repair hold again after its own setup repair.
- Two runs of one content (r21 and r22) built tops that part from the global
  route on, although the tree stage's log and figures agree. Both pass. r23,
  a fresh clone like r22, gave r22's figures; r21 ran in the working build.
- ``scan_en``'s timing (:doc:`integration`, Scan enable) is a figure for the
  chip's test program, measured on r23's layout; no target bounds it, and the
  hand-off views carry no arc of it. Its sign-off crossing entry has the
  scheme static, limited to the functional mode, because sign-off searches
  that mode only, where ``scan_en`` is a constant, and fails an entry of the
  scheme other that matches no crossing.
- :doc:`rates` gives 284 cycles for the short burst behind a long one from
  the rules' derivation; no run here counted those cycles, and the measured
  rate (1.491) is the same for either figure.
- The spare groups cost about 2.7 mW a level (the spares and the tree's
  branches to their open clock gates), 13% of the block's power. Closing the
  gates after the tree is built was not tried.
- No fix has been made on the spares, so their reach and their clock, reset
  and scan connections rest on the plan's derivation.
- The block holds about 229,500 placed cells against the requirements' plan
  of about 92,000, because of the lane's key equation (:doc:`specification`,
  Sizing).
- The block is delivered without fill. The fill budget of 5% is an
  assumption, since no extraction here counts fill shapes.
- The lane's ``rst_n`` arc is up to 1.71 ns pessimistic in the functional
  mode at slow, because one library serves both modes.
- Power comes from simulations without cell delays.
- The gate-level benches run without cell delays.
- The chip cannot run the SRAMs' own BIST through the block.

Release 1.1
-----------

Release 1.1 is commit 44ad714, built and signed off by run r19
(``runs/r19_release.rst``) with the release bars: ``fec_lane``, release
1.0.2's ``fec_top`` and the ECO's top ``fec_top_eco1``, setup +0.515 ns and
hold +0.126 ns at the top. The change was made as an ECO on release 1.0.2's
routed top (:doc:`eco`), so its lanes, SRAMs, ports, pins and floorplan are
those of release 1.0.2.

Changes from release 1.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.2 is commit d1bdd9e (runs r16 and r17, ``runs/r17_release.rst``)
and is built from its own commit. Release 1.1 leaves its RTL, model,
testbenches and flow scripts as they are, so ``make signoff`` still builds its
routed top, which is the ECO's start.

- A ring read of channel 63 returns the count of discarded bursts in the n
  field and the count of unframed beats in the depth field, with status done
  (:doc:`interface`, Register ring, and :doc:`specification`, Discard counts).
  Both counts are 8 bits wide, cleared by the core reset and wrap at 256. Every
  other ring answer, the data path and the ports are unchanged.
- The RTL, model and testbench change is one patch, ``eco/fec_top_eco1.patch``,
  which ``make`` applies to a copy. The top testbench has a new test,
  ``counts``, for the cases of the change's review (:doc:`design_review`,
  Release 1.1 change).
- The ECO stage adds 197 cells to the routed top and removes 62, resizes one
  and moves none, and reroutes 524 nets (sign-off's count). Its 17 new
  registers are scan flops in chain 4, which is 17 flops longer than before.
- The hand-off views of ``fec_top`` come from the ECO's database. Its LEF has
  release 1.0.2's outline and pins: it is byte for byte the LEF that the
  same script writes from release 1.0.2's routed top (run r18).

Release 1.0.2
-------------

Release 1.0.2 is commit d1bdd9e, built and signed off by run r17
(``runs/r17_release.rst``) with the release bars at both levels: setup
+0.399 ns in the lane and +0.513 ns at the top, hold +0.091 and +0.128 ns.

Changes from release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 is commit 83b0a36 (runs r14 and r15, ``runs/r15_release.rst``)
and stays buildable from that commit. This release gives the block the setup
margin that the chip takes from it, and completes its abstracts:

- The chip times the block flat on the PDK's own cell views after filling the
  die. That case now has its own check in ``make signoff`` (flat timing on the
  PDK's views with 5% more capacitance, both modes, setup at slow and hold at
  fast), and the margin it takes is derived path by path in
  :doc:`constraints` (Setup margin for the chip).
- The collect queue's burst entries hold the position of their last codeword
  instead of their depth, and its level counter forms both neighbours before
  the late retire selects one. Its path ran 8.5 ns through the queue's read
  multiplexer, a subtractor, a compare and the counter, and held the
  top's worst setup in release 1.0.1. The RTL change keeps every cycle
  (the top bench's figures are unchanged).
- The top's repair at global route and its ECO stage aim at a setup target of
  0.6 ns, which covers the chip's case.
- The diodes at the memory and lane pins take free sites only, so they no
  longer move cells of the logic strip.
- The top's global router no longer routes in the gaps between the TopMetal1
  and TopMetal2 strap pairs, where no wire fits. Those guides made the
  detailed router stall with some diode sets (``runs/r17_release.rst``).
- The lane's abstract, which the top's flow reads, and ``fec_top.lef`` carry
  each pin's antenna figures (:doc:`integration`, Antenna figures).
- ``fec_top.lef`` also blocks the block's signal wiring between the ring and
  the die edge on the two top metals. Its outline and pins are those of
  release 1.0.1.

