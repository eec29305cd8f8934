r23: release 1.2.1, scan_en timed on its own
============================================

Release 1.2 gave ``scan_en`` and ``scan_in`` one shift budget of 0.2 and
20 ns in the integration notes, with setup and hold figures that no run had
measured for ``scan_en``: both modes hold it by case analysis (0 in func, 1
in shift), so no path starts at it, and the figures script reported the row
``scan_en``, ``scan_in`` with ``scan_in``'s paths alone. The sign-off
configurations and the constraints' exception table called both test
controls static for a whole session, which is true of ``test_mode`` only.
Release 1.2.1 gives ``scan_en`` its own reason and a measured figure, and
makes the figures script fail on a row port without a timed path. No RTL,
constraint, flow or setting changed, so the layout's inputs are release
1.2's.

What was run
------------

This machine had been replaced since release 1.2, and no build was left.
Run r23 is one fresh clone of the repository with ``build/`` linked to an
empty folder, in two steps:

1. At commit 0797b65 (release 1.2's content), the layout targets of both
   levels (``make -j2`` of both final GDS, their pictures and the lane's
   views), 12:14 to 13:51 (1 hour 37 minutes).
2. The clone pulled to commit 9108af8, which differs from 0797b65 in
   ``doc/`` and in the two sign-off configurations only::

       doc/constraints.rst        | 20 +++++++++++++++-----
       doc/integration.rst        |  2 +-
       doc/interface.rst          | 20 +++++++++++++-------
       doc/rates.rst              | 13 +++++++++----
       doc/specification.rst      |  6 ++++--
       signoff/fec_lane.toml      | 10 ++++++++--
       signoff/fec_top.setup.toml | 10 ++++++++--

   and then ran, with nothing of the layout rebuilt::

       make -j2 signoff SIGNOFF_RUN_JOBS=6 SIGNOFF_FLAGS=--release
       make handoff

   ``make signoff`` ran from 13:51 to 14:50 and exited 0; ``make handoff``
   passed.

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults
   sign-off part fec_lane: pass
   sign-off part fec_top: pass
   sign-off part layout_checks: pass
   sign-off part parasitic_checks: pass
   make signoff exit 0
   ok   views: 12 sets, none optimistic by over 1 ps
   make handoff exit 0

The record check compared both levels with release 1.2's ``runs/signoff.csv``
(run r21) and passed (16 and 22 items). Every figure below equals r22's, the
release run of 1.2, which was also a fresh clone; r21, the working build,
had parted from it at the top's global route:

========================================  ============  ============  ============
Figure                                    r23           r22           r21
========================================  ============  ============  ============
Lane setup / hold                         +0.389 /      the same      the same
                                          +0.081 ns
Top setup / hold                          +0.673 /      +0.673 /      +0.613 /
                                          +0.055 ns     +0.055 ns     +0.064 ns
Top placed cells, cell area               24,356,       24,356,       24,357,
                                          469,021 µm²   469,021 µm²   468,895 µm²
Top power, IR drop                        116.4 mW,     116.4 mW,     116.4 mW,
                                          0.589%        0.589%        0.589%
Flat setup: sign-off's / PDK's views /    +0.673 /      +0.673 /      +0.613 /
chip's case                               +0.355 /      +0.355 /      +0.363 /
                                          +0.199 ns     +0.199 ns     +0.160 ns
Flat hold, same three                     +0.055 /      +0.055 /      +0.064 /
                                          +0.002 /      +0.002 /      +0.011 /
                                          +0.002 ns     +0.002 ns     +0.011 ns
Spare reach D, lane / top                 268.1 /       268.1 /       268.1 /
                                          269.5 µm      269.5 µm      269.5 µm
========================================  ============  ============  ============

r22's databases are gone with the old machine, so r23 and r22 are compared by
these figures, not by bytes. The lane's spare picture of r23 equals the one
committed from r21 (``r22_lane_spares.png``) byte for byte.

.. image:: r23_top_final.png
   :width: 640

The top of r23 routed: the buffer memories along the north edge, the logic
strip, and the four lanes along the south edge.

The crossing entries
--------------------

``test_mode`` keeps the static entry. ``scan_en`` first got an entry of the
scheme ``other``, for both modes and then for shift alone. Sign-off's
crossings check on r23's routed lane failed it both times::

   fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken

Sign-off searches the functional mode only ("mode shift only shifts scan
chains, and was not searched"), where ``scan_en`` is a constant, and an
entry of that scheme must match a crossing. With no entry at all the check
passed, but the issue asks for one. The entry is therefore of the scheme
``static``, limited to ``modes = ["func"]``, where ``scan_en`` is held low,
and its reason says how it switches within a test and where those changes
are timed. In r23 the lane passed 5 of 5 items and the top 8 of 8
(``static/test_mode: 0 crossings``, ``static/scan_en: 0 crossings``).

The figures script
------------------

``scripts/integration_figures.tcl`` now fails when a pattern of a row matches
no port, or when a port of the row has no timed path of its own in the mode
(from it for an input, to it for an output). Run on r23's routed layout and
sign-off's extraction with release 1.2's rows (commit 5e1f45d), the shift
session failed:

.. code-block:: text

   $ FIGURES_MODE=shift FIGURES_CORNER=slow sta -no_init -exit -threads 2 scripts/integration_figures.tcl
   ...
   FAIL ports: scan_en of the row {scan_en scan_in*} has no timed path in shift

With the row reduced to ``scan_in*`` (commit 31ea935) the six sessions
passed, and ``scripts/integration_figures.py --run r23 --reuse`` wrote the
tables of :doc:`../doc/integration` from them; it checked that both layouts
are the ones that sign-off judged (``fec_top`` a0047d6a8ca1, ``fec_lane``
ded291b9c473).

Scan enable
-----------

In each shift session the script lifts ``scan_en``'s case analysis, keeps
``test_mode`` at 1, takes the pin to change at the clock edge at the ``clk``
and ``ring_clk`` pins (input delay 0 on both, uncertainty removed), and
finds the paths to every SCE pin of the flat netlist, lanes included:

.. code-block:: text

   figure  enable  shift  slow  clk       20017  12.4151  4.3807  9.4495  -0.3191
   figure  enable  shift  slow  ring_clk  73     7.1619   5.3056  7.0195  -5.0256
   figure  enable_tied  shift  slow  515  20605
   figure  enable  shift  fast  clk       20017  5.0028   1.9264  3.6677  -0.1069
   figure  enable  shift  fast  ring_clk  73     3.0599   2.2748  2.9882  -2.1407
   figure  enable_tied  shift  fast  515  20605

(pins, latest arrival, earliest arrival, setup time, hold time, in ns). Of
20,605 SCE pins, 20,090 are reached from ``scan_en`` and 515 are tied: 105
in each lane and 95 at the top, five in each spare group (the four spare
flops and the spare clock gate, as listed by the same session). The network
is long. Its slowest path at slow (``report_checks`` from ``scan_en`` in the
same session) passes five of the top's hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.58 to 0.67 ns each) and its buffers to 4.6 ns,
then in ``u_lane3`` two more delay cells and a series of 15 ``sg13g2_buf_2``
buffers to the SCE of a clock gate at 12.3 ns; the latest arrival is
12.4 ns and the earliest 4.4 ns. The delay cells come from the flow's
constraints: ``flow/common.tcl`` frees the test controls for the repair
commands with a zero input delay on ``clk``, so hold repair delays
``scan_en`` past the clock tree's insertion delay at the scan flops and
clock gates. That is why the hold time at the pin is close to zero
(−0.107 ns at fast) and a change may come at the clock edge. The chip must bring a change of ``scan_en`` to the pin at least
9.450 ns before the next edge, and may make it at the edge (worst hold time
−0.107 ns, at fast).

The script was seen to fail on bad inputs:

- a copy of the shift constraints with one false path from ``scan_en`` to a
  lane flop's SCE (``u_lane2/bm_iterate$_DFF_PN0_``), shift session at fast::

      FAIL enable: 1 scan enable pins are neither timed from scan_en nor tied, such as {u_lane2/bm_iterate$_DFF_PN0_/SCE}

- a copy of the session logs with the fast session's tied count lowered by
  one, read by the table writer::

      FAIL integration figures: the shift fast session counts 20090 timed and 514 tied scan enable pins of 20605

Neither fault case is a make target; both were run once by hand.

Other places read
-----------------

``scripts/port_figures.tcl``, which times the hand-off views against the
routed levels, takes one port at a time and groups no ports, so it cannot
report one port's figures under another's name. ``scripts/handoff_check.py``
fails when an input of the hand-off Liberty other than ``clk``, ``ring_clk``,
``scan_en`` and ``test_mode`` lacks a setup arc; ``scan_en`` is on that list
because the views hold it as the modes do, and the integration notes now say
that the views carry no arc of it.

CI
--

``.ci/run`` on a fresh clone of 31ea935 with an empty HOME: 17 passed,
0 failed.
