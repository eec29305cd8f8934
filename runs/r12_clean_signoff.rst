r12: power-up fix, lane clock port and repair buffers
=====================================================

This run closes the three rows that r11 left in ``signoff/pending``. It was
built from a fresh clone of f726f07 with ``build/`` linked to an empty folder,
by ``make signoff SIGNOFF_RUN_JOBS=4 SIGNOFF_FLAGS=--record`` (the first
attempt stopped in the lane's clock-tree stage on a script error, fixed in
f726f07, and the same clone went on from that stage).

What changed
------------

- **RTL.** ``fec_clock_gate`` takes the reset and opens while it is low, at
  all 14 gate instances (``GATE`` is ``enable | ~rst_n``). In two-state
  simulation a register behind a gate held closed through reset kept its
  start value when ``core_rst_n`` was low from time zero, which failed r11's
  gate-level bench at random starts. Before the rebuild the RTL bench passed
  all 11 tests at seeds 1 to 9 (2 to 9 from random starts), 99 runs, where
  r11's RTL failed at seeds 3, 5 and 8.
- **Lane clock port.** ``cts(port_buffer)`` gives each clock input port a
  ``buf_16`` just inside the core beside it once the tree is built
  (``flow/cts.tcl``, Clock ports). In r11 the port drove the wire to the root
  buffer 450 µm away through the SDC's ``buf_4`` driving cell.
- **Repair buffers.** ``place(repair_dont_use)`` keeps ``sg13g2_buf_1`` out of
  every repair command at both levels. r11's lane setup path ran through eight
  ``buf_1`` levels behind ``u_correct.remaining[0]`` (3.7 ns of the path), and
  the PDK's views (revision 0.1.4) give pins a capacitance range whose
  maximum lies about 7% above the platform copies' single value, so the same
  path read +0.323 ns on the copies and −0.009 ns on the PDK's views.

Results
-------

.. image:: r12_top_final.png
   :width: 640
   :alt: fec_top routed, run r12

.. image:: r12_lane_final.png
   :width: 240
   :alt: fec_lane routed, run r12

===================================  ==============  ==============  ==============  ==============
Figure (sign-off)                    lane r11        lane r12        top r11         top r12
===================================  ==============  ==============  ==============  ==============
Verdict                              PASS            PASS            FAIL (gatesim)  see below
Setup slack, slow                    +0.215 ns       +0.399 ns       +0.451 ns       +0.327 ns
Hold slack, fast                     +0.063 ns       +0.091 ns       +0.056 ns       +0.084 ns
Clock latency, slow / skew           2.05 / 0.40 ns  2.01 / 0.40 ns  3.53 / 0.69 ns  3.47 / 0.67 ns
Clock-pin slew, typical              70.0 ps         63.8 ps         95.7 ps         79.3 ps
Static IR drop                       0.103%          0.067%          0.533%          0.558% (6.7 mV)
Power, workload                      19.58 mW        20.53 mW        105.6 mW        109.2 mW
Placed cells                         50,246          50,357          22,840          23,109
Cell area                            769,799 µm²     778,338 µm²     430,784 µm²     445,011 µm²
Wire length                          2,383,360 µm    2,352,590 µm    1,931,940 µm    2,043,134 µm
DRC markers                          0               0               0               0
===================================  ==============  ==============  ==============  ==============

The lane passed every check (29, with its record written). The top passed
29 checks, and its gate-level bench passed every item from all ones and from
three random starts. Its run still ended in FAIL on one item, because the
``fec_top:gatesim`` row of ``signoff/pending`` no longer covered a failure
and sign-off asks for such a row to go. The row is removed in 671b086, which
leaves ``signoff/pending`` empty.

Worst paths at sign-off (both modes, setup at slow, hold at fast):

.. code-block:: text

   fec_lane  setup  +0.3994  rst_n -> u_berlekamp.u_clock_gate.u_cell (GATE)
   fec_lane  hold   +0.0909  syndromes[215]$_DFF_PN0_ -> u_berlekamp.delta_companion[37]$_DFF_PN0_
   fec_top   setup  +0.3268  u_deinterleave.row_valid$_DFFE_PN0P_ -> u_collect.u_bursts.entry[0].u_gate.u_cell (GATE)
   fec_top   hold   +0.0844  slot_channel[3]$_DFFE_PN0P_ -> u_collect.u_bursts.entries[486]$_DFF_P_

The lane's worst setup path is now the reset input into a clock gate's
enable, which the power-up fix added, and it keeps 0.4 ns. Both ECO stages
repaired fanout only (lane 8 nets, top 1 net with 13 load and 3 slew misses
on its extraction), added 10 buffers each and routed with no marker.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==========================================================
Check                                      r12
=========================================  ==========================================================
Four-state reset run                       pass at both levels
TopMetal2 spacing                          pass
Clock-pin slew                             pass, lane worst 0.189 ns, top worst 0.212 ns (slow)
Scan shift                                 pass, lane 2 chains, top 9 chains (5,058 cycles)
Flat timing, sign-off's views              pass, setup +0.327 ns, hold +0.084 ns
Flat timing, the PDK's views               pass, setup +0.126 ns, hold +0.035 ns
Floorplan and scan targets, routed levels  pass, top pin order held, pin swap caught
Feed points against the built ring         pass
=========================================  ==========================================================

The lane's root buffer input, 0.257 ns in r11, now sees 0.069 ns behind the
port buffer. On the PDK's views the lanes' register paths keep +0.860 ns
(r11 −0.009 ns). The top's own region reads 0.201 ns lower on the PDK's views
than on sign-off's, at the same endpoint (the enable of
``u_collect.u_bursts.entry[0].u_gate``), and keeps +0.126 ns.
