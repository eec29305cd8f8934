Floorplan and clocking
======================

The floorplan follows the data. Bursts arrive on the north edge and go straight
into the four 1024x64 macros of the burst buffer, which sit in a row along that
edge. The deinterleaved bytes come out of the macros' south-facing pins into a
strip of top logic, and go on south to the four lanes, which sit in a row along
the south edge. Corrected bytes come back north through the same strip to the
MAC pins, which stand next to the demodulator pins in the middle of the north
edge. The sketch below is not to scale.

::

                             dmd_  clk rst_n  mac_
   +-------------------------+-----------------+-------------------------+
   |  u_bank0    u_bank1     |                 |  u_bank2    u_bank3     |
   |  slot 0                 |    corridor     |  slot 1                 |
   +-------------------------+-----------------+-------------------------+
   |  ring node  | capture and | input, dispatch | capture and           |
   |  config     | select 0    | and collect     | select 1              |
   +---------------+-+---------------+-+---------------+-+---------------+
   |  u_lane0  R0  | |  u_lane1  R0  | |  u_lane2  MY  | |  u_lane3  MY  |
   +---------------+-+---------------+-+---------------+-+---------------+

Top level
---------

The four lanes are placed in a row along the south edge of the core with 40 µm
channels between them and 21 µm to the core edge at each end. Lanes 0 and 1
are R0 and lanes 2 and 3 are mirrored (MY). A lane has its ports in the
eastern 200 µm of its north edge, so the mirror puts the port corners of all
four lanes towards the middle. The channels hold power straps and no cells.

The macros are R0 with their pins facing south, flush with the north edge of
the core. Slot 0 (``u_bank0``, ``u_bank1``) is on the west and slot 1
(``u_bank2``, ``u_bank3``) on the east, with a corridor of 200 µm between the
slots. Because both macros of a slot are R0, bit b of their data outputs is
always 794 µm apart, and the bank select for that bit sits midway between them.
The dmd\_, clk, rst_n and mac\_ pins stand on the north edge above the
corridor, so no bus has to cross a macro.

The top logic fills the band between the macro row and the lane row. We keep
40 µm under the macros and 40 µm above the lanes free of cells for pin access,
which leaves a strip 266 µm tall. The input stage and the collector are
placed under the corridor, the capture and bank select of each slot under its
macros, dispatch in the middle, and the configuration and ring node at the
west end near the ring pins. The outer lanes have their port corners about
1 mm from dispatch. Every lane port is registered inside the lane and every
lane bus is registered at the top as well, so that distance takes a full cycle.

Both levels carry spare-cell groups on a grid over their logic area, placed
after global placement and kept out of every keep-out and of the channels
between the lanes (:doc:`specification`, Spare cells). At the top that is 14
groups along the strip and one in each gap beside the memories.

Lane
----

The 256x48 macro sits in the north-west corner of the lane, R0, with its pins
facing south. The eastern 203 µm of the north edge hold the 90 lane ports at a
pitch of about 2 µm. Receive and readout are placed under the macro's pins, the
key equation in the middle of the lane and Chien and Forney below it. The lane
has no ring. Its die adds ten sites (4.8 µm) to the core at the west and east
and one row (3.78 µm) at the north and south.

Outlines and utilization
------------------------

We define the utilization of a level as its own standard cells plus its own
SRAMs, over its core less the hardened partitions inside it. The cell areas are
the planned ones after scan replacement (20 µm² a cell on average). These
planned outlines were derived again from the first synthesis, by the same
definition, and the outlines at RTL freeze below replace them.

============================  =======================  ======================
Item                          fec_top                  fec_lane
============================  =======================  ======================
Die                           3,450 × 1,830 µm         809.6 × 1,097.6 µm
Aspect ratio                  1.89                     0.74
Core                          3,400 × 1,780 µm         800 × 1,090 µm
Core area                     6.052 mm²                0.872 mm²
Hardened partitions           4 × 0.889 = 3.554 mm²    none
Core left for own logic       2.498 mm²                0.872 mm²
Own cells                     12,000, 0.240 mm²        20,000, 0.400 mm²
Own SRAMs                     4 × 784.48 × 336.46 µm,  596.48 × 118.78 µm,
                              1.056 mm²                0.071 mm²
Utilization                   51.9%                    54.0%
Target                        52%                      54%
============================  =======================  ======================

The lanes' margins count against the top, because a partition takes its whole
die out of the top's core. The core height of 1,780 µm is the smallest
multiple of 10 µm that keeps the top at 52% or below, and with a 1,760 µm core
it would come to 53.3%.

The widths and heights add up as follows. Across the top, the lanes take
4 × 809.6 + 3 × 40 = 3,358 µm, with 21 µm at each end. The macros and the
corridor take 4 × 784.48 + 200 = 3,338 µm, which leaves 62 µm. We give 10 µm to
the gap inside each slot and 21 µm to each core edge. Up the top, the lanes
take 1,097.6 µm, the two pin-access bands 80 µm, the strip 266 µm and the
macros 336.5 µm, which is 1,780 µm in all. The die adds 25 µm on each side for
the supply ring. The strip itself is only about 27% full (0.24 mm² of cells in
0.90 mm²), because the lanes and the macros set the outline.

Outlines from the first synthesis
---------------------------------

The first synthesis gave the lane 43,068 logic cells and 0.670 mm² of cells
after scan replacement, and the top 14,314 logic cells and 0.322 mm². The key
equation alone takes about 21,700 cells, because it is inversionless and
handles errors and erasures in one array of 122 GF multipliers. With the plan's
800 µm lane width the lane core came out 1,716 µm tall and the top 1.39:1
(run r01). We therefore widened the lane core to 960 µm and let the height
follow from 54%, and widened the top core to hold four lanes with their
channels. These are the outlines that the floorplan check holds (run r02).

============================  =======================  ======================
Item                          fec_top                  fec_lane
============================  =======================  ======================
Die                           4,090.08 × 2,094.12 µm   969.60 × 1,440.18 µm
Aspect ratio                  1.95                     0.67
Core                          4,040.16 × 2,041.20 µm   960.00 × 1,432.62 µm
Own cells after scan          0.322 mm²                0.670 mm²
Own SRAMs                     1.056 mm²                0.071 mm²
Utilization                   51.79%                   53.87%
Logic strip                   265 µm                   –
Channels between lanes        39.84 µm                 –
============================  =======================  ======================

Across the top the lanes take 4 × 969.6 + 3 × 39.84 = 3,998 µm of the
4,040 µm core. The four buffer macros and the 200 µm corridor take 3,338 µm,
and the rest is shared between the gaps inside each slot and at the core
edges. The lane ports now have about 340 µm of the lane's north edge beside
the memory.

Power grid
----------

The block has one supply, VDD at 1.2 V, and VSS. The SRAMs' VDD! and VDDARRAY!
pins both join VDD.

**Lane.** Metal1 rails follow the cell rows, and TopMetal1 straps (2.2 µm
wide, one pair every 75.6 µm) run north to south over the whole lane. These
straps are the lane's supply pins. Metal5 straps cross the SRAM's supply pins,
which run upright on Metal4, and join them to TopMetal1. The SRAM's periphery
supply VDD! covers only the southern 39 µm of the macro and VDDARRAY! the rest,
so at least one Metal5 pair must lie inside that southern band. Otherwise
VDD! stays unconnected while the array supply looks fine.

**Top.** The ring runs in the 25 µm between core and die, 4 µm outside the
core, on TopMetal1 along the west and east sides and on TopMetal2 along the
north and south sides. Each net is 4.8 µm wide, VDD outside and VSS inside,
5 µm apart. The ring is the top's only supply pin, since the chip can reach
the block nowhere else (TopMetal2 is the kit's top layer).

TopMetal2 straps, 4 µm wide, run east to west over the whole core, lanes
included, with one VDD and one VSS strap (5 µm apart) every 75.6 µm, 27 of
each. They end on the ring's TopMetal1 sides and join each lane's TopMetal1
supply pins where they cross them. TopMetal1 straps of the same width and
pitch run north to south over the strip and the SRAMs, from the lanes' north
edge to the ring. Where a pair falls between two lanes or beside the outer
lanes (at about 20, 1,020, 3,060 and 4,045 µm), it runs the full core height,
from the south side of the ring to the north side. Metal5 straps, 2 µm wide
every 18 µm, cross the four macros' Metal4 supply pins, with one pair in the
southern 39 µm of each, as in the lane.

**IR drop.** The static limit of 3% a rail covers the whole path from the ring
to the cells, and the drops of the two levels add. We give each level half.

=========================  ============================================
Share                      Budget at 1.20 V
=========================  ============================================
Top, ring to lane pins     1.5%, 18 mV
Lane, pins to cells        1.5%, 18 mV
=========================  ============================================

The lane is fed along every TopMetal1 strap by the top's TopMetal2 straps,
so its own drop is mostly in the via stacks. The top carries the current of
the whole block from the ring. Of the 108 mW of run r10 the lanes draw
81 mW (68 mA) and the top's own logic and SRAMs 27 mW. The longest path is a
TopMetal2 strap across the lanes, 4,040 µm between the ring's west and east
sides, and about 19 straps of each net cross the lanes. At 0.0145 Ω/□ such a
strap has 14.6 Ω and carries about 3.6 mA, so with the load spread evenly
and both ends fed its middle drops I·R/8, about 6.6 mV. The TopMetal1 straps
in the strip and the ring itself, fed every 200 µm, add well under 1 mV.

Sign-off feeds the top at the ring, at points 200 µm apart on every side of
each net, which is the sparsest joint that :doc:`integration` allows the chip.
The feed points are written from the routed ring by
``scripts/ring_feeds.tcl`` into ``signoff/fec_top.feeds.toml``.

=================================================  ===========  ===========
Drop at 1.20 V, workload of run r10                Estimate     Sign-off
=================================================  ===========  ===========
Top, ring to the middle of lane 1                  6.6 mV       6.6 mV (0.55%)
Lane, its pins to its cells                        –            0.8 mV (0.07%)
Worst path, ring to a lane cell                    –            7.4 mV (0.62%)
=================================================  ===========  ===========

The sign-off figures come from ``signoff run --only power,ir`` on the routed
top of r10 with these feed points, and from the lane's own run of r10. A grid
planned earlier for 150 mW (8 µm ring, TopMetal2 every 40 µm, and 15 µm
TopMetal1 pairs in every channel) was not built, because the measured drop
leaves more than half of the top's share unused.

**TopMetal2 spacing.** The kit's rule TM2.bR asks for 5 µm between TopMetal2
lines where one is wider than 5 µm and they run side by side for over 50 µm.
The kit's deck checks it only as a recommended rule, and the router only knows
the 2 µm minimum, so we keep it by construction and measure it ourselves on the
final layout. The 4 µm straps and the 4.8 µm ring are below the width at
which the rule applies, and no TopMetal2 line is drawn exactly 5 µm wide,
because the deck's sizing leaves that case undecided. The ring's two nets and
each strap pair are still drawn 5 µm apart, so that a wider ring would not
break the rule.

Clocks
------

``clk`` enters at the north corridor. Its trunk runs south to the middle of
the strip and branches west and east along it. ``ring_clk`` drives only the
ring node at the west end of the strip. In the shift mode both clocks run at
20 MHz on the same trees, and each domain has its own scan chains.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Clock
     - Sink
     - Count
     - Place
   * - clk
     - A_CLK of ``u_bank0`` to ``u_bank3``
     - 4
     - south edge of each macro, 386 µm from its west end
   * - clk
     - top registers and clock gates
     - all
     - strip
   * - clk
     - lane clk pins
     - 4
     - port corner of each lane
   * - ring_clk
     - ring node registers, its synchronizers included
     - all
     - west end of the strip

The four 256x48 macros are clocked inside the lanes, behind the lane clk pins,
and A_BIST_CLK is tied low in both SRAM wrappers. Each lane has its own tree
from its clk pin. The top's tree must reach the lane clk pins earlier than its
own registers by the latency of that tree, which it takes from the lane's
timing views, so that both ends of every lane bus are clocked together. The
SRAM clock pins are balanced with the top's registers on the same tree. A
separate macro tree would clock them well before the capture registers.

Timing budgets
--------------

Lane time per codeword
~~~~~~~~~~~~~~~~~~~~~~

At two bytes a cycle and 255-byte codewords, each of the four lanes receives
one codeword every 510 cycles. A pass takes D = 2T + ceil(n/4) + 8 cycles.

=========================================================  ======
Item, at n = 255 and T = 16                                Cycles
=========================================================  ======
Lane time per codeword (4 × 255 / 2)                       510
One pass                                                   104
Pass 0 and three trials                                    416
Margin                                                     94 (18%)
Idle-lane latency, last byte in to last beat out           478
Latency limit                                              720
=========================================================  ======

Buffer bandwidth
~~~~~~~~~~~~~~~~

Writing takes one 48-bit word every two cycles in the slot being written.
Reading takes one word a cycle from the other slot, and a row needs one word,
or two when its bytes straddle a word boundary, less the word kept from the
row before. The two macros of a slot share its single access per cycle. A
burst is read only once it has been written, so the slot being written and the
slot being read are always different and writes never wait for reads.
For back-to-back bursts of 255-byte codewords, writing is the only limit at
almost every depth, and the input keeps its two bytes a cycle. Depth 1, which
feeds one lane at a time, and a short burst behind a long one are the shapes
that fall well short. :doc:`rates` derives the rate of every shape.

Buffer read cycle
~~~~~~~~~~~~~~~~~

A read launches at the macro's A_CLK and must reach the capture register
through the bank select in the same cycle. The Liberty of
RM_IHPSG13_1P_1024x64_c2_bm_bist at slow, 1.08 V and 125 °C gives a
clock-to-output of 7.27 to 7.58 ns rising (7.16 to 7.44 ns falling) over its
range of clock slew and load. A_DOUT may drive at most 64 fF, and the 400 µm
from a pin to its select is about 73 fF of Metal3, so each output drives a
buffer placed at the pin. With that light load the macro takes about 7.35 ns.

=======================================================  ======
Term                                                     ns
=======================================================  ======
Period                                                   9.766
Setup uncertainty                                        −0.300
Clock-to-output, 7.35 ns with 5% derate                  −7.72
Setup of the capture scan flop (sg13g2_sdfrbpq_1)        −0.32
Left for the pin buffer, 400 µm of wire and the select   1.43
=======================================================  ======

The pin buffer, the repeated wire and a mux2 take about 0.8 ns at slow with
derate, which leaves about 0.6 ns. For comparison, the withdrawn 2048x64 macro
gives 8.88 to 9.29 ns and would not have fitted this cycle at all. Only its
cycle timing survives, in the reference model.

If placed timing shows the path short, we have two ways out that keep the read
latency. Each macro can get its own capture register at its pins, with the
select moved into the alignment stage that follows. Or the four A_CLK pins can
be clocked up to 1 ns early, because the address, enable and write paths into
the macros have several nanoseconds to spare (setup at A_MEN and A_WEN is at
most 0.97 ns at slow).

Berlekamp-Massey loop
~~~~~~~~~~~~~~~~~~~~~

Written directly, one iteration forms the discrepancy as a sum of up to 32 GF
products and updates the locator with it in the same cycle. That path is a
multiply (an AND level and five XOR levels), a 32-input XOR tree (five levels),
the select between erasure and error steps, a second multiply and the add,
about 19 levels. An sg13g2_xor2_1 at slow takes 0.30 to 0.40 ns with 23 fF of
load and 0.17 ns of input slew, so the logic alone is near 6.5 ns. The cycle
leaves 8.7 ns after uncertainty, clock-to-output (0.45 ns) and setup, and
8.3 ns after the 5% derate. On top of the logic, the discrepancy fans out to
33 locator multipliers of 8 bits, about 260 loads a bit, which takes three
levels of buffers (near 1 ns) and a wire across the array. The remainder,
under 1 ns, is too little once scan insertion and the gap between placed and
routed timing are counted.

We form the next discrepancy from registered values in the current iteration
(the reformulated inversionless form). The loop is then one multiply and one
add, about seven levels or 2.5 ns, plus the same broadcast.

Placed timing
~~~~~~~~~~~~~

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must come within 5% of the period (0.49 ns) before routing
starts, on both levels.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit b8c01a6 (see the README). These outlines are the
floorplan that the outline target holds from then on, as sign-off's placement
check measured them on the routed levels (lane: run r03; top: run r07).

=========  ======================  =========================  ================  ================
Level      Die (µm)                Core (µm)                  Die area (mm²)    Core area (mm²)
=========  ======================  =========================  ================  ================
fec_lane   969.60 × 1,440.18       960.00 × 1,432.62          1.396             1.375
fec_top    4,090.08 × 2,094.12     4,040.16 × 2,041.20        8.565             8.247
=========  ======================  =========================  ================  ================

The top's die is 1.95 times as wide as it is tall. Its core holds the four
lanes (5.59 mm²), the four buffer memories and the logic strip.
