Release 1.0
===========

Release 1.0 of the upstream burst decoder is commit 671b086. It is the hard
macro ``fec_top``, with four hardened ``fec_lane`` partitions and eight SRAMs
inside, on IHP SG13G2 at 102.4 MHz. Run r13 built it from a fresh clone of
that commit and signed it off at both levels with the release bars.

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
lanes and SRAMs merged in, its LEF abstract, a Liberty model for each mode
and corner, the Verilog netlists of both levels with their SPEF for each
corner, and the chip's SDC for each mode.

Rebuilding
----------

From a clone of the release commit, with the PDK in ``$PDK_ROOT``, the
OpenROAD flow platform in ``$FLOW_HOME`` and ``build/`` linked to an empty
folder::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make handoff

The first command builds both levels from the RTL to GDS and runs sign-off
and the project's own checks, the second writes the views. The flow runs the
lane at 8 threads and the top at 6, and repeats its results only at those
counts.

Sign-off
--------

Run r13 (``runs/r13_release.rst``) gives these verdicts, with every check
passing under the release bars and ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults

================================  ==============  ==============
Figure                            fec_lane        fec_top
================================  ==============  ==============
Setup slack, slow                 +0.399 ns       +0.327 ns
Hold slack, fast                  +0.091 ns       +0.084 ns
Static IR drop                    0.067%          0.558%
Power, workload, typical          20.53 mW        109.2 mW
Placed cells                      50,357          23,109
Die                               969.60 ×        4,090.08 ×
                                  1,440.18 µm     2,094.12 µm
================================  ==============  ==============

The project's own checks passed as well: four-state reset runs, TopMetal2
spacing, clock-pin slew, scan shift through every chain, flat timing in both
modes on both sets of cell views (setup +0.126 ns and hold +0.035 ns on the
PDK's own views), the floorplan and scan targets on both routed levels, and
the feed points against the built ring.

Open and estimated
------------------

- The block holds about 224,000 placed cells against the requirements' plan
  of about 92,000, because of the lane's key equation (:doc:`specification`,
  Sizing).
- The Liberty models of ``fec_top`` carry no OCV and keep only the latest
  clock-to-output path, so they are optimistic at the boundary. The chip must
  time hold at the block's pins and the resets on the netlist with its SPEF
  (:doc:`integration`, Views and Estimates and limits).
- The lane's Liberty views, with which the top is timed and its model is
  written, come from the lane's routed database with placement-estimated
  parasitics. The flat timing check with both levels' extraction passes.
- The top's workload power counts each lane at the power of the lane's own
  run, and activity comes from a simulation without cell delays.
- The gate-level benches run without cell delays.
- The chip cannot run the SRAMs' own BIST through the block.
