Release 1.0.1
=============

Release 1.0.1 of the upstream burst decoder is commit 83b0a36. It is the
hard macro ``fec_top``, with four hardened ``fec_lane`` partitions and eight
SRAMs inside, on IHP SG13G2 at 102.4 MHz. Run r15 built it from a fresh
clone of that commit and signed it off at both levels with the release bars.
The RTL is that of release 1.0.

Changes since release 1.0
-------------------------

Release 1.0 is commit 671b086 (run r13, ``runs/r13_release.rst``). This
release makes its hand-off views usable by the chip's sign-off as delivered:

- The Liberty views of both levels come from the routed level with its
  extracted parasitics, and are corrected until no figure at any pin is
  optimistic against the routed level under its own constraints, OCV and
  uncertainty, in any mode and corner (:doc:`integration`, Timing models).
  The top's models are now a late and an early library for each mode and
  corner. ``make handoff`` checks both levels' views, and shows release 1.0's
  model failing that check.
- The top is rebuilt and signed off with the lanes' new views. The lanes'
  layout is unchanged.
- The stricter reading of the kit's antenna deck runs on the top's GDS as a
  part of ``make signoff``.
- The density of the delivered GDS is measured (``make density-report``), and
  the chip's fill covers the block (:doc:`integration`, Metal density).
- The lane's power comes from a run with the traffic that a lane receives in
  the top's workload, and the top counts its lanes at that power.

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
lanes and SRAMs merged in, its LEF abstract, a late and an early Liberty model
for each mode and corner, the Verilog netlists of both levels with their SPEF
for each corner, and the chip's SDC for each mode.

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

Run r15 (``runs/r15_release.rst``) gives these verdicts, with every check
passing under the release bars and ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults

================================  ==============  ==============
Figure                            fec_lane        fec_top
================================  ==============  ==============
Setup slack, slow                 +0.399 ns       +0.165 ns
Hold slack, fast                  +0.091 ns       +0.093 ns
Static IR drop                    0.067%             0.517%
Power, workload, typical          18.99 mW        103.0 mW
Placed cells                      50,357          23,299
Die                               969.60 ×        4,090.08 ×
                                  1,440.18 µm     2,094.12 µm
================================  ==============  ==============

The project's own checks passed as well, but for one: four-state reset runs,
TopMetal2 spacing, clock-pin slew, scan shift through every chain, flat timing
on sign-off's cell views, the floorplan and scan targets on both routed levels,
the feed points against the built ring, the strict antenna reading of the
top's GDS (8 gates between 200 and 202.11, none over 220), and the comparison
of both levels' timing views with their routed levels. Flat timing on the
PDK's own cell views misses setup by 0.035 ns at one endpoint, and so
``make signoff`` ends in a failure of its parasitic checks (Open and
estimated, below).

Open and estimated
------------------

- The block holds about 224,000 placed cells against the requirements' plan
  of about 92,000, because of the lane's key equation (:doc:`specification`,
  Sizing).
- Flat timing on the PDK's own cell views (revision 0.1.4, whose pin
  capacitances lie about 7% above the copies that sign-off reads) misses
  setup by 0.035 ns at ``u_collect.u_bursts.level[5]``, where sign-off's views
  give +0.165 ns. The top's own region reads about 0.2 ns lower on those views
  (+0.126 against +0.327 ns in release 1.0). The diodes on the long memory
  nets moved cells in the logic strip, and the flow's own setup figure after
  its ECO stage fell from +0.361 ns (the rebuild without them) to +0.194 ns.
  A setup margin in the top's repair or an ECO on that path would close it;
  neither was run for this release.
- The block is delivered without fill. The chip's fill adds capacitance that
  no timing figure here counts, and the block misses setup flat by
  0.034 ns with every capacitance 5% higher (:doc:`integration`, Metal
  density).
- The lane's ``rst_n`` arc is 1.28 ns pessimistic in the functional mode at
  slow, because one library serves both modes.
- Power comes from simulations without cell delays.
- The gate-level benches run without cell delays.
- ``fec_top.lef`` carries no antenna values.
- The chip cannot run the SRAMs' own BIST through the block.
