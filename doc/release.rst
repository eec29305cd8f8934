Release 1.1
===========

Release 1.1 of the upstream burst decoder is commit 44ad714. It is release
1.0.2's hard macro ``fec_top``, with four hardened ``fec_lane`` partitions and
eight SRAMs inside, on IHP SG13G2 at 102.4 MHz, and one functional change: two
counts of the traffic that the block drops, read over the register ring as
channel 63. The change was made as an ECO on release 1.0.2's routed top
(:doc:`eco`), so the lanes, the SRAMs, the ports, the pins and the floorplan
are those of release 1.0.2. Run r19 built it from a fresh clone of that commit
with ``build/`` linked to an empty folder and signed off ``fec_lane``, release
1.0.2's ``fec_top`` and the ECO's top ``fec_top_eco1`` with the release bars,
in one ``make signoff`` that exited 0 with every own check passing on both
tops.

Changes since release 1.0.2
---------------------------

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

Contents
--------

==========================  ================================================================
Item                        Where
==========================  ================================================================
RTL                         ``rtl/``, top ``fec_top``, partition ``fec_lane``, as in release
                            1.0.2, and the patch ``eco/fec_top_eco1.patch``
Reference model, benches    ``model/``, ``tb/``, and the same patch
Constraints                 ``constraints/``, modes func and shift at both levels
Flow                        ``flow/`` (OpenROAD Tcl), ``Makefile`` and ``mk/``; the ECO's
                            stage in ``flow/fec_top_eco1*.tcl`` and ``mk/eco1.mk``
Sign-off configuration      ``signoff/`` (the locked limits, the top's feed points, and
                            ``fec_top_eco1.toml`` with its frozen table)
Hand-off views              ``make handoff`` into ``build/handoff`` (:doc:`integration`, Views)
Documents                   ``doc/`` and the run records in ``runs/``
==========================  ================================================================

The hand-off views are built, not committed: the GDS of ``fec_top`` with the
lanes and SRAMs merged in, its LEF abstract with antenna figures, a late and
an early Liberty model for each mode and corner, the Verilog netlists of both
levels with their SPEF for each corner, and the chip's SDC for each mode.

Rebuilding
----------

From a clone of the release commit, with the PDK in ``$PDK_ROOT``, the
OpenROAD flow platform in ``$FLOW_HOME`` and ``build/`` linked to an empty
folder::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make handoff
    make density-report DENSITY_GDS=build/fec_top_eco1/build/fec_top/final.gds

The first command builds both levels from the RTL to GDS, release 1.0.2's top
and the ECO on it, and runs sign-off and the project's own checks on both
tops. The second writes and checks the views from the ECO's database, the
third measures the density of the delivered GDS. The flow runs the lane at 8
threads and the top and the ECO at 6, and repeats its results only at those
counts. Release 1.0.2 is built the same way from a clone of d1bdd9e, whose
``make density-report`` needs no variable.

Sign-off
--------

Run r19 (``runs/r19_release.rst``) gives these verdicts, with every check
passing under the release bars and ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fec_top_eco1: 32 passed; not applicable: rebuilt, faults

================================  ==============  ==============  ==============
Figure                            fec_lane        fec_top 1.1     fec_top 1.0.2
================================  ==============  ==============  ==============
Setup slack, slow                 +0.399 ns       +0.515 ns       +0.513 ns
Hold slack, fast                  +0.091 ns       +0.126 ns       +0.128 ns
Static IR drop                    0.067%          0.516%          0.516%
Power, workload, typical          18.99 mW        103.0 mW        102.9 mW
Placed cells                      50,357          23,388          23,246
Cells added / removed by the ECO  –               197 / 62        –
Die                               969.60 ×        4,090.08 ×      4,090.08 ×
                                  1,440.18 µm     2,094.12 µm     2,094.12 µm
================================  ==============  ==============  ==============

The project's own checks all passed on both tops: four-state reset runs,
TopMetal2 spacing, clock-pin slew, scan shift through every chain (chain 4 of
release 1.1 holds 2,489 flops), flat timing on sign-off's cell views, on the
PDK's own views and on the PDK's views with the fill budget, the floorplan and
scan targets on both routed levels, the feed points against the built ring,
the strict antenna reading of each top's GDS (no gate at a ratio of 200 or
more), the ECO's frozen table against the stage's lists, and the comparison of
both levels' timing views with their routed levels.

=======================================  ==================  ==================
Flat timing of the whole block, 1.1      Setup, slow         Hold, fast
=======================================  ==================  ==================
Sign-off's views                         +0.515 ns           +0.091 ns
The PDK's views                          +0.365 ns           +0.062 ns
The PDK's views, fill budget (5%)        +0.096 ns           +0.061 ns
=======================================  ==================  ==================

Release 1.0.2's figures in the same three sessions are +0.513, +0.458 and
+0.402 ns of setup. The ECO's share of the difference is explained in
``runs/r19_release.rst`` (Before and after).

Open and estimated
------------------

- The ECO leaves the chip's case +0.096 ns of setup, against +0.402 ns in
  release 1.0.2. The ECO's ``discarded_count[7]`` path loses 0.45 ns to the
  PDK's pin capacitances with fill, and one cone input loads ``net10221``, a
  1.5 mm net of release 1.0.2 driven by a ``buf_2``, which slows the input
  stage's ``slot_depth[11]`` to +0.195 ns there. The stage's repair did not
  upsize that driver.
- The ECO's setup target of 0.6 ns at its endpoints is met in the stage's own
  timing (+0.632 ns) and missed in sign-off's (+0.544 ns).
- The block holds about 224,800 placed cells against the requirements' plan
  of about 92,000, because of the lane's key equation (:doc:`specification`,
  Sizing).
- The block is delivered without fill. The fill budget of 5% is an
  assumption, since no extraction here counts fill shapes.
- The lane's ``rst_n`` arc is 1.28 ns pessimistic in the functional mode at
  slow, because one library serves both modes.
- Power comes from simulations without cell delays.
- The gate-level benches run without cell delays.
- The chip cannot run the SRAMs' own BIST through the block.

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

