Release 1.0.2
=============

Release 1.0.2 of the upstream burst decoder is commit d1bdd9e. It is the
hard macro ``fec_top``, with four hardened ``fec_lane`` partitions and eight
SRAMs inside, on IHP SG13G2 at 102.4 MHz. Run r17 built it from a fresh
clone of that commit with ``build/`` linked to an empty folder and signed it
off at both levels with the release bars, in one ``make signoff`` that exited
0 with every own check passing.

Changes since release 1.0.1
---------------------------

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

Contents
--------

==========================  ================================================================
Item                        Where
==========================  ================================================================
RTL                         ``rtl/``, top ``fec_top``, partition ``fec_lane``
Reference model, benches    ``model/``, ``tb/``
Constraints                 ``constraints/``, modes func and shift at both levels
Flow                        ``flow/`` (OpenROAD Tcl), ``Makefile`` and ``mk/``
Sign-off configuration      ``signoff/`` (the locked limits, the top's feed points)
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
    make density-report

The first command builds both levels from the RTL to GDS and runs sign-off
and the project's own checks, the second writes and checks the views, the
third measures the density of the delivered GDS. The flow runs the lane at 8
threads and the top at 6, and repeats its results only at those counts.

Sign-off
--------

Run r17 (``runs/r17_release.rst``) gives these verdicts, with every check
passing under the release bars and ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults

================================  ==============  ==============
Figure                            fec_lane        fec_top
================================  ==============  ==============
Setup slack, slow                 +0.399 ns       +0.513 ns
Hold slack, fast                  +0.091 ns       +0.128 ns
Static IR drop                    0.067%          0.516%
Power, workload, typical          18.99 mW        102.9 mW
Placed cells                      50,357          23,246
Die                               969.60 ×        4,090.08 ×
                                  1,440.18 µm     2,094.12 µm
================================  ==============  ==============

The project's own checks all passed: four-state reset runs, TopMetal2
spacing, clock-pin slew, scan shift through every chain, flat timing on
sign-off's cell views, on the PDK's own views and on the PDK's views with the
fill budget, the floorplan and scan targets on both routed levels, the feed
points against the built ring, the strict antenna reading of the top's GDS
(no gate at a ratio of 200 or more), and the comparison of both levels'
timing views with their routed levels.

=======================================  ==================  ==================
Flat timing of the whole block           Setup, slow         Hold, fast
=======================================  ==================  ==================
Sign-off's views                         +0.513 ns           +0.091 ns
The PDK's views                          +0.458 ns           +0.062 ns
The PDK's views, fill budget (5%)        +0.402 ns           +0.061 ns
=======================================  ==================  ==================

Open and estimated
------------------

- The block holds about 224,000 placed cells against the requirements' plan
  of about 92,000, because of the lane's key equation (:doc:`specification`,
  Sizing).
- The block is delivered without fill. The fill budget of 5% is an
  assumption, since no extraction here counts fill shapes. On the PDK's views
  the block keeps setup up to about 14% more capacitance
  (:doc:`integration`, Metal density).
- The top's ECO stage stopped at +0.488 ns of its own figure against its
  0.6 ns target, on a path from a buffer SRAM's read output that resizing
  cannot shorten. The chip's case passes with +0.402 ns.
- The lane's ``rst_n`` arc is 1.28 ns pessimistic in the functional mode at
  slow, because one library serves both modes.
- Power comes from simulations without cell delays.
- The gate-level benches run without cell delays.
- The chip cannot run the SRAMs' own BIST through the block.
