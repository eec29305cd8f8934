r06: top rebuilt with the flow's wire capacitance matched to sign-off
=====================================================================

r04 left three misses at the top. Reading its reports and sign-off's
extraction gave one cause for two of them, and a second for the third:

- Sign-off extracts with the kit's rules and scales the capacitance by 1.12
  at slow (max RC) and 0.88 at fast (min RC): the SPEF files of r04 carry
  ``*C_UNIT 1.12 PF`` and ``0.88 PF``. The flow read the platform's layer
  values unscaled. On top of that, the nominal extraction stood above the
  flow's placement estimate by a median of 7% over 18,868 nets, 13% on nets of
  30 to 100 fF and 18% above 100 fF. Loading r04's routed database with the
  placement estimate gave +0.190 ns on the lookup path into
  ``u_input.ready_registered``; with every layer's capacitance times 1.12 it
  gave −0.471 ns, and with sign-off's SPEF −0.659 ns (the flow's SDC leaves
  the test controls free, so these differ a little from sign-off's −0.537).
  The lookup's nets are long and driven by small cells (a flop's Q with
  237 fF, ``nor3_1`` cells with 32 to 37 fF), so the delay follows the load
  steeply, and repair had stopped at the flow's 0.1 ns margin. The SRAM data
  pins' slew and load misses were the same estimate, seen from the pins' side.
- The clock slew misses sat on leaves of the burst queue's gated branches. A
  gated branch holds 23 registers spread over up to 1.3 mm of the strip; the
  tree builder stops dividing at 8 sinks a region, so its last buffer drove
  six clock pins up to 850 um apart (``clknet_2_1_0_..entry[23].entry_clk``,
  259 fF). 201 leaves spanned more than 300 um (width plus height).

Changes (flow only; the RTL is unchanged):

- ``flow/common.tcl``: the wire capacitance is set per corner from
  ``route(cap_scale)``; the top sets 1.176 at slow (1.12 x 1.05), 1.05 at
  typical and 0.88 at fast. The lane sets nothing and keeps the flow it was
  signed off with.
- ``repair_design`` aims 20% inside the slew and capacitance limits at the top,
  at placement, after the tree and again at global route (``route(repair_design)``).
- ``flow/cts.tcl``: leaves wider than ``cts(leaf_span)`` are divided by
  position, each group behind a ``buf_8`` of its own (the top sets 200 um in
  this run).

Result, from ``signoff run signoff/fec_top.toml --only timing`` on the GDS
of this run (4 threads; the flow at 6 threads):

============================  ========================  ==========================
Item                          r04                       r06
============================  ========================  ==========================
Setup, func, slow             −0.537 ns, 65 endpoints   −0.062 ns, 1 endpoint
Hold, fast                    +0.007 ns                 −0.003 ns, 1 endpoint
Electrical (slew, load)       25 SRAM pins over         0 pins over
Clock-pin slew, typical       243.6 ps, 23 pins         157.4 ps, 5 pins
============================  ========================  ==========================

The lookup path now has 0.26 ns or more to spare like the rest of the clock
group. Three misses remain, each with a cause:

- Setup: ``u_input.count[3]`` to ``u_bank0`` ``A_MEN``. Hold repair had put a
  ``dlygate4sd3_1`` (0.82 ns at slow) on the byte count's branch that feeds
  both a memory address (a hold path, since the memories' clock pins come
  0.25 ns after the registers' at fast) and the write enable's comparison.
  Global route read this path at +0.14 ns.
- Hold: ``u_input.held[18]`` to ``u_bank1`` ``A_DIN[18]``, 3 ps. With sign-off's
  parasitics the memory's clock pin arrives 0.117 ns later than the flow
  estimated. Half of the routed clock wiring lies on Metal2 and Metal3
  (146 of 291 mm), while the flow estimated clock wires on Metal4 and Metal5.
- Clock slew: the leaf split worked on 42 leaves only. The gated branches'
  instance names carry escaped brackets, and the pin patterns built from them
  matched nothing (RSZ-3015, "no loads specified"); the leaf of
  ``u_collect.u_bursts.entries[396]`` was one of those left whole.

Fixes for the next run: the leaf split takes the timer's pin objects instead
of names (tried on this run's tree: 733 buffers placed), leaves wider than
300 um only; hold repair keeps 0.2 ns of setup slack; setup is repaired to
0.2 ns at global route; clock wires are estimated on Metal2 to Metal5.

Flow times at 6 threads: placement 31 s, tree 104 s, routing 11.2 min
(detailed routing with no marker left), final stage 3.5 min.

.. image:: r06_top_final.png
   :width: 600
