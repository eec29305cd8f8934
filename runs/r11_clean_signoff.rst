r11: the flow aligned with sign-off, and a clean make signoff
=============================================================

This run closes the findings left open after r10. Each change was tried on a
copy of the build (the trial below) and then built from a fresh clone with
``build/`` linked to an empty folder.

What changed
------------

- **Views.** Synthesis and repair read the flow platform's copies of the cell
  Liberty, which sign-off times with, and every layer's resistance and
  capacitance per corner and level comes from a fit of sign-off's extraction
  of r10 (``scripts/fit_layer_rc.py`` writes ``flow/layer_rc.tcl``). The fit
  gives Metal5 0.228 fF/µm at slow, against the platform's 0.086, and 20 Ω a
  cut, against 2 Ω. Over the top's 21,541 signal nets the placement estimate
  now reads a median of 1.00 of the extracted capacitance (1.10 before), and
  long nets weighted by their routed layers 1.02 (0.54 before). The per-corner
  capacitance scale of r06 is gone. Hold repair aims 0.05 ns (top) and
  0.03 ns (lane) higher, the gap between the two sets of views in r10.
- **Clock tree.** A clock gate whose branch lies farther than 40 µm gets a
  ``buf_8`` beside it, once the cells are legal, and a trunk load beyond
  750 µm gets a ``buf_16`` halfway (``flow/cts.tcl``).
- **Hold at the memories.** A memory input short of hold gets its delay cell
  at the pin before hold repair. The cause of r08's write-enable miss is in
  that run's record.
- **ECO stage.** ``flow/eco.tcl`` sits between detailed routing and the final
  stage at both levels. It extracts the routed database as sign-off does,
  copies it unchanged when nothing misses, and otherwise repairs only the
  classes that miss.
- **Supply.** The top's supply pins are its ring, and sign-off feeds the ring
  at 64 points a net, 200 µm apart (``signoff/fec_top.feeds.toml``, written by
  ``scripts/ring_feeds.tcl``).
- **Checks.** ``make signoff`` also runs the floorplan check on both routed
  levels, with the top's pin order from ``flow/fec_top.pins.tcl``, and holds
  the feed points to the built ring. Both were seen to fail on a bad input
  (two pins swapped, one feed point moved by 10 µm).

Trial on a copy of the build
----------------------------

The first build with the new views showed two misses that the final flow no
longer has:

- The lane memory's ``A_DOUT[10]`` reached 74 fF at sign-off against its
  64 fF limit, since the lane repaired load to the limit itself. The lane now
  repairs slew and load 20% inside the limits, as the top does.
- With a smaller root buffer in place of the gate buffer, the top's clock-pin
  slew check still found ``u_collect.u_bursts.entry[18].u_gate.u_cell/GCLK``
  at 0.2504 ns (slow), a gate 210 µm from its root.

The trial top, fed at its ring, read 6.39 mV of drop (0.53%) and passed LVS
with the ring as its only supply pin.

The clean run
-------------

A fresh clone of 56d8cbc ran ``make signoff SIGNOFF_RUN_JOBS=4``. It built
both levels to GDS in 43 minutes and signed off the lane
except its record, with setup at +0.028 ns. The lane's ECO had found 11
fanout misses and repaired them, and ``repair_design`` had put a ``buf_1`` on
a 168 fF net of a register path (0.86 ns):

.. code-block:: text

                               before     after
   setup_slow_ns                0.321     0.054
   fanout_violations               11         0

That run was stopped during the top's sign-off. Commit caa74ea makes the ECO
repair setup back to 0.2 ns after a repair for slew, load or fanout. The same
clone was brought to it, and ``make`` rebuilt the lane from its ECO stage on
(setup 0.321 to 0.215 ns, 15 cells, 27 nets rerouted, 0 markers) and the top
from its floorplan on, since the lane's views had changed. The top's ECO
found nothing to fix (setup +0.448 ns at slow, hold +0.053 ns at fast, on its
own extraction) and copied the routed database unchanged. Sign-off then ran
at each level with ``--record``, lane first, and the project's own checks ran
as ``make signoff`` runs them.

.. image:: r11_top_final.png
   :width: 640
   :alt: fec_top routed, run r11

.. image:: r11_lane_final.png
   :width: 240
   :alt: fec_lane routed, run r11

Results
-------

===================================  ==============  ==============  ==============
Figure (sign-off)                    lane r09        lane r11        top r10 / r11
===================================  ==============  ==============  ==============
Verdict                              PASS            PASS            PASS / FAIL
Setup slack, func, slow              +0.353 ns       +0.215 ns       +0.198 / +0.451 ns
Hold slack, fast                     +0.048 ns       +0.063 ns       +0.054 / +0.056 ns
Clock latency, slow / skew           –               2.05 / 0.40 ns  3.69 / 0.73 ns, 3.53 / 0.69 ns
Clock-pin slew, typical              70 ps           70.0 ps         83.9 / 95.7 ps
Static IR drop                       0.067%          0.103%          0.080% (straps fed) / 0.533% (ring fed)
Power, workload                      20.35 mW        19.58 mW        108.3 / 105.6 mW
Placed cells                         50,184          50,246          23,415 / 22,840
Wire length                          2,368,680 µm    2,383,360 µm    2,022,145 / 1,931,940 µm
DRC markers                          0               0               0 / 0
===================================  ==============  ==============  ==============

The lane passed every check (29, with its record written). The top passed
29 checks and failed one, the gate-level bench (``gatesim``, 11 of 22 items).
Its worst paths at sign-off:

.. code-block:: text

   fec_lane  setup  +0.2153  erasure_index[0]$_DFFE_PN0P_ -> u_berlekamp.delta_companion[52]$_DFF_PN0_
   fec_lane  hold   +0.0634  byte_first$_DFFE_PN0P_ -> u_memory.u_macro
   fec_top   setup  +0.4508  u_buffer.u_bank0.u_macro -> u_buffer.capture0[8]$_DFF_P_
   fec_top   hold   +0.0558  u_buffer.capture2[22]$_DFF_P_ -> u_collect.u_bursts.entries[195]$_DFF_P_ (shift)

The lane's setup path runs through the buffer trees that placement built for
``erasure_index`` (``buf_1`` at a fanout of 7 or 8) and one ECO buffer that
still drives 172 fF. The top's setup now ends at the memories' read data.

The gate-level bench
~~~~~~~~~~~~~~~~~~~~

The bench runs each test from a state of all ones and from three random
starts. r11's netlist fails at seeds 2 and 3 (``mac_data`` late by five
beats, or ``mac_valid`` high at cycle 47, a few cycles after reset). Removing
the 17 gate buffers from the database did not cure it: that netlist failed at
seed 3 instead. Running the compiled benches directly at seeds 2 to 9 gave:

==============================  ====================
Bench                           Seeds that fail
==============================  ====================
RTL (sign-off's bench build)    3, 5, 8
r10's final netlist             9
r11 trial's final netlist       5
r11's final netlist             2, 3
==============================  ====================

So the fault is in the RTL and shows wherever the simulator's random start
puts a bad value, and sign-off's three seeds simply hit it this time. All
zeros and all ones pass.

A traced copy of the RTL bench found the cause. The bench pulls ``rst_n``
low at 1 ns, but when ``u_core_reset.stage2`` starts at 0, ``core_rst_n``
is low from time zero and never falls. In two-state simulation the lanes'
``always @(posedge clk or negedge rst_n)`` flops then clear only on a clock
edge, and a flop behind a clock gate that stays closed through reset keeps
its start value. In ``fec_correct`` that is ``beat_total`` (behind
``u_list_gate``): ``fetch`` is ``beat_index != beat_total``, so as soon as
reset ends the lane fetches beats from unwritten memory words, and
``col_valid`` is high at cycle 47 (seed 3, lane 0). The channel ``fields``
of ``fec_config`` have the same gap, which showed in the ``ring`` and
``framing`` tests once the first was cured. The kit's flops clear on the
level of their reset pin, so a chip would not fail this way.

Opening ``u_list_gate`` and the channel gates while reset is low
(``.enable (start || !rst_n)``, and the same on each channel's write enable)
passed every one of the RTL bench's 11 tests from random starts at seeds 2
to 9 (``depth1`` also at seeds 2 to 49), in a build outside the repository.
Moving only ``beat_total`` to the free clock cured ``depth1`` but not
``ring`` and ``framing``. The fix is not in the RTL yet, because it needs a
rebuild and sign-off of both levels, and the other gated registers (syndrome,
ranker, key equation, Chien search, burst buffer and queue) have the same
gap without a failure seen so far. It stays in ``signoff/pending``.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ================================================
Check                                      r11
=========================================  ================================================
Four-state reset run                       pass at both levels
TopMetal2 spacing                          pass
Clock-pin slew, top                        pass, worst 0.1953 ns at slow (r10: 3 pins over)
Clock-pin slew, lane                       1 pin over: ``clkbuf_0_clk/A`` 0.2574 ns at slow
Scan shift                                 pass, lane 2 chains, top 9 chains
Flat timing, sign-off's views              pass (setup +0.234 ns, hold +0.056 ns)
Flat timing, the PDK's views               setup −0.009 ns in each lane, hold +0.017 ns
Floorplan and scan targets, routed levels  pass (lane 12, top 42), pin swap caught
Feed points against the built ring         pass
=========================================  ================================================

The lane's flat miss on the PDK's views comes from the same register paths as
its sign-off setup path: the kit's views read them 0.224 ns slower than the
platform's copies do. The lane's clock-pin miss is at its root buffer, driven
from the clk port through the SDC's driving cell.

Not run: a second whole ``make signoff`` of caa74ea in one command. The
steps above are the ones that ``make signoff`` runs, in the same order.
