Chip integration
================

``fec_top`` is delivered as one hard macro for the chip's upstream receiver.
It sits between the demodulator array and the MAC, both of which connect on
its north edge, and it joins the register ring and the scan chains on its west
edge. The four lanes inside it are hardened partitions of their own, and the
chip sees none of their pins.

Views
-----

``make handoff`` builds every view into ``build/handoff`` from the final
databases of both levels and the installed tools, and checks each one.

=========  ====================================================================
View       Contents
=========  ====================================================================
GDS        ``fec_top.gds``, the complete layout, with the four lanes and all
           eight SRAMs merged in
LEF        ``fec_top.lef``, the abstract: the outline, the 137 signal pins on
           their edges and layers, VDD and VSS as the four sides of the ring,
           Metal1 to Metal5 blocked over the whole die, and TopMetal1 and
           TopMetal2 blocked inside the ring and over the block's own straps
           and vias outside it
Liberty    ``fec_top_MODE_CORNER.lib``, one library for each mode (func,
           shift) and corner: slow (1.08 V, 125 °C), typical (1.20 V, 25 °C)
           and fast (1.32 V, −40 °C)
Netlist    ``fec_top.v``, with ``fec_lane`` as four instances (``u_lane0`` to
           ``u_lane3``), and ``fec_lane.v``, both as signed off, scan chains
           included
SPEF       ``fec_top_CORNER.spef`` and ``fec_lane_CORNER.spef``, one
           extraction at nominal with the capacitance scaled to the corner
           (1.12 at slow, 1.00 at typical, 0.88 at fast), as sign-off extracts
SDC        ``fec_top.func.sdc`` and ``fec_top.shift.sdc``, the chip's copies
=========  ====================================================================

The kit gives the SRAMs' fast view at −55 °C and the cells' at −40 °C. The fast
corner of the block pairs the two as they are.

The Liberty models are written from the routed top with its extracted
parasitics, one corner a session. A model carries no mode condition, and the
modes differ in their arcs (in shift both resets reach registers of both
clocks, and ``rst_n`` reaches ``dmd_ready``), so each mode has its own
library. OpenSTA's model generator leaves the SDC's 5% OCV out of every arc
and keeps only the latest path of each clock-to-output arc. The models are
therefore optimistic at the boundary, most for hold at ``dmd_ready`` and for
the reset inputs (the comparison is in the release run's record). The chip
must time hold at the block's pins and the resets on the hand-off netlist
with its SPEF, and may use the models for setup planning.

The chip's SDC copies hold the block's clocks, port budgets and exceptions,
each exception with its reason. The block's own SDC counts its port budgets
from a register near the mean clock arrival at its registers. A macro has no
such pin, so the copies count every port delay from the clock at the
``fec_top`` pin, with the arrival of that register added to an input's budget
and subtracted from an output's (late arrival at slow for ``-max``, early at
fast for ``-min``).

Outline and pins
----------------

The die is 4,090.08 × 2,094.12 µm and the core 4,040.16 × 2,041.20 µm
(:doc:`floorplan`, Outlines at RTL freeze). The outline and the pin order below
were frozen together at RTL freeze, and the neighbours' buses are built to this
order. ``flow/fec_top.pins.tcl`` is the one source of the order, and the
floorplan check (``make check-floorplan-top``) holds the placed top to it.

Every signal pin is a 0.24 × 1.00 µm rectangle that starts at the die edge and
reaches 1 µm into the die. The positions below are pin centres, measured from
the die's south-west corner on the routed top (run r13, release 1.0).

The 111 pins on the north edge stand on Metal4 at a pitch of 1.44 µm, with
their centres at y = 2,093.62 µm. They form one row from x = 1,966.08 to
2,124.48 µm in the middle of the die, above the 200 µm corridor between the two
buffer slots (x = 1,945.12 to 2,145.12 µm). A bus has bit 0 at its west end.
From west to east:

=====  =======================================  =====  ======================
Order  Pins                                     Count  Centre x (µm)
=====  =======================================  =====  ======================
1      ``dmd_data[0]`` to ``dmd_data[39]``      40     1,966.08 to 2,022.24
2      ``dmd_valid``, ``dmd_ready``             2      2,023.68 and 2,025.12
3      ``clk``, ``rst_n``                       2      2,026.56 and 2,028.00
4      ``mac_valid``, ``mac_ready``             2      2,029.44 and 2,030.88
5      ``mac_data[0]`` to ``mac_data[31]``      32     2,032.32 to 2,076.96
6      ``mac_status[0]`` to ``mac_status[32]``  33     2,078.40 to 2,124.48
=====  =======================================  =====  ======================

The 26 pins on the west edge stand on Metal3 at a pitch of 7.98 µm, with their
centres at x = 0.50 µm. They run from y = 1,499.40 to 1,698.90 µm, level with
the strip of top logic between the lanes and the buffer macros (y = 1,466.64 to
1,731.20 µm). A bus has bit 0 at its south end. From south to north:

=====  =======================================================  =====  ======================
Order  Pins                                                     Count  Centre y (µm)
=====  =======================================================  =====  ======================
1      ``ring_clk``, ``ring_rst_n``, ``ring_si``,               6      1,499.40 to 1,539.30
       ``ring_so``, ``ring_shift``, ``ring_update``
2      ``scan_en``, ``test_mode``                               2      1,547.28 and 1,555.26
3      ``scan_in[0]`` to ``scan_in[8]``                         9      1,563.24 to 1,627.08
4      ``scan_out[0]`` to ``scan_out[8]``                       9      1,635.06 to 1,698.90
=====  =======================================================  =====  ======================

The east and south edges carry no signal pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 15 40

   * - Port
     - Functional
     - Shift
     - Source
   * - ``clk``
     - 102.4 MHz (9.765625 ns)
     - 20 MHz
     - ten times the headend's 10.24 MHz master clock
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - 20 MHz
     - asynchronous to ``clk``

The block is signed off at the slow corner for setup and at both slow and fast
for hold, with 5% OCV and setup uncertainties of 0.3 ns on ``clk`` and 1.5 ns
on ``ring_clk`` (50 ps for hold).

The insertion delay below runs from the clock pin of ``fec_top`` to the
registers, flat through the lanes, on run r13's routed layout and sign-off's
extraction (``scripts/integration_figures.py``). The port registers are the
first register behind each input and the last ahead of each output. Each
register's figure is the middle of its early and late arrival with 5% OCV.
The two modes give the same figures.

.. list-table:: Clock insertion delay, run r13 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Count
     - Min
     - Mean
     - Max
     - Skew
   * - ``clk``
     - slow
     - port registers
     - 190
     - 3.154
     - 3.334
     - 3.548
     - 0.393
   * - ``clk``
     - slow
     - all, lanes included
     - 19,792
     - 2.971
     - 3.371
     - 3.833
     - 0.863
   * - ``clk``
     - typical
     - port registers
     - 190
     - 2.006
     - 2.120
     - 2.264
     - 0.259
   * - ``clk``
     - fast
     - port registers
     - 190
     - 1.388
     - 1.468
     - 1.573
     - 0.185
   * - ``clk``
     - fast
     - all, lanes included
     - 19,792
     - 1.310
     - 1.493
     - 1.676
     - 0.366
   * - ``ring_clk``
     - slow
     - all registers
     - 73
     - 0.586
     - 0.590
     - 0.595
     - 0.009
   * - ``ring_clk``
     - fast
     - all registers
     - 73
     - 0.238
     - 0.242
     - 0.247
     - 0.009

The port budgets count from a register near the mean arrival at the top's own
registers, 3.469 ns at slow, 2.206 ns at typical and 1.522 ns at fast on
``clk``, and 0.590, 0.369 and 0.242 ns on ``ring_clk``. The chip's tree
should balance the ``clk`` pin against the demodulator's and the MAC's
registers by that delay.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and asynchronous. The block synchronizes their release itself, in each
domain, so the chip may deassert them at any time. Each must be held for at
least the minimum given in the :doc:`specification` (section Resets), and both
clocks must run while either reset is asserted. The lanes take the top's
synchronized core reset and have no reset of their own at the chip level.
While the core is in reset, ``dmd_ready`` is low and ``mac_valid`` is low.

Register ring
-------------

The block is one node of the chip's register ring, on ``ring_clk``, with a
32-bit segment between ``ring_si`` and ``ring_so``. The host shifts a command
in with ``ring_shift``, pulses ``ring_update`` and may shift the response out
8 ``ring_clk`` cycles later. Commands and responses, and how a ring write
meets a burst in flight, are given in :doc:`interface` (Register ring). The
node's commands cross into ``clk`` through two-flop synchronizers in both
directions, so the two clocks need no phase relation.

Port budgets
------------

The budgets are given against the mean arrival of the clock at the block's own
registers. Every port is timed with an sg13g2_buf_4 as its driver and a 10 fF
load.

.. list-table::
   :header-rows: 1
   :widths: 40 15 10 17 18

   * - Ports
     - Clock
     - Mode
     - Input delay, min and max
     - Output delay, min and max
   * - ``dmd_valid``, ``dmd_data``, ``mac_ready``
     - ``clk``
     - func
     - 0.2 and 4.4 ns
     -
   * - ``dmd_ready``, ``mac_valid``, ``mac_data``, ``mac_status``
     - ``clk``
     - func
     -
     - 0.0 and 4.9 ns
   * - ``ring_si``, ``ring_shift``, ``ring_update``
     - ``ring_clk``
     - func
     - 0.2 and 20 ns
     -
   * - ``ring_so``
     - ``ring_clk``
     - func
     -
     - 0.0 and 20 ns
   * - ``scan_en``, ``scan_in``
     - ``clk`` and ``ring_clk``
     - shift
     - 0.2 and 20 ns
     -
   * - ``scan_out``
     - ``clk`` and ``ring_clk``
     - shift
     -
     - 0.0 and 20 ns

At 102.4 MHz this leaves the demodulator 4.4 ns after the clock edge to drive
its beat to the block's pins, and gives the MAC 4.9 ns from the block's pins to
its own registers.

The block meets every budget. Its own timing at the pins, flat through the
lanes on run r13, counts from the clock edge at the ``clk`` or ``ring_clk``
pin and leaves the clock uncertainty out. A negative setup time means that
data may arrive after the clock edge at the pin.

.. list-table:: Input timing at the pins, run r13 (ns)
   :header-rows: 1

   * - Ports
     - Corner
     - Setup slack
     - Hold slack
     - Setup time
     - Hold time
   * - ``dmd_valid``, ``dmd_data``, ``mac_ready``
     - slow
     - 0.995
     - 0.391
     - 0.429
     - 3.054
   * - ``dmd_valid``, ``dmd_data``, ``mac_ready``
     - fast
     - 3.522
     - 0.242
     - −0.055
     - 1.354
   * - ``ring_si``, ``ring_shift``, ``ring_update``
     - slow
     - 25.621
     - 0.842
     - 2.260
     - −0.132
   * - ``ring_si``, ``ring_shift``, ``ring_update``
     - fast
     - 27.396
     - 0.412
     - 0.849
     - −0.032

.. list-table:: Output timing at the pins, run r13 (ns)
   :header-rows: 1

   * - Ports
     - Corner
     - Setup slack
     - Hold slack
     - Clock-to-output, max
     - Clock-to-output, min
   * - ``dmd_ready``, ``mac_valid``, ``mac_data``, ``mac_status``
     - slow
     - 2.886
     - 0.362
     - 5.322
     - 3.707
   * - ``dmd_ready``, ``mac_valid``, ``mac_data``, ``mac_status``
     - fast
     - 3.986
     - 0.117
     - 2.177
     - 1.612
   * - ``ring_so``
     - slow
     - 27.800
     - 0.563
     - 1.319
     - 1.173
   * - ``ring_so``
     - fast
     - 28.223
     - 0.194
     - 0.531
     - 0.474

In shift mode the scan pins keep at least 27.4 ns of setup slack and 0.24 ns
of hold slack at either clock.

Power
-----

The block has one supply, VDD at 1.2 V, and VSS. Its supply pins are the ring
in the 25 µm between core and die, 4.8 µm wide for each net, on TopMetal1
along the west and east sides and on TopMetal2 along the north and south
sides, with VDD outside. The chip's grid must join the ring on all four sides,
for each net at least every 200 µm. TopMetal2 is the kit's top layer, so the
chip cannot feed the block from above.

Sign-off measures the block's static drop with the ring fed at exactly that
spacing, and the budget is 1.5% from the ring to the lane pins and 1.5% inside
a lane (:doc:`floorplan`, Power grid). The drop of the chip's grid up to the
ring is the chip's own. A chip strap on TopMetal2 wider than 5 µm that runs
beside the ring for more than 50 µm must keep 5 µm from it (rule TM2.bR of the
kit).

.. list-table:: Supply at the typical corner, run r13
   :header-rows: 1

   * - Level
     - Workload
     - Power
     - Current
     - VDD drop
     - VSS drop
   * - ``fec_lane``
     - lane bench, latency run
     - 20.53 mW
     - 17.1 mA
     - 0.75 mV (0.062%)
     - 0.81 mV (0.067%)
   * - ``fec_top``, lanes included
     - top bench, workload run
     - 109.2 mW
     - 91.0 mA
     - 6.70 mV (0.558%)
     - 6.42 mV (0.535%)
   * - Ring to a lane cell
     - sum of both levels
     -
     -
     - 7.45 mV (0.620%)
     - 7.23 mV (0.602%)

The activity comes from a simulation without cell delays, so glitch power is
left out, and the top counts each lane at the power of the lane's own run.

Test
----

There are nine scan chains. Chains 0 to 7 are clocked by ``clk`` and hold
2,471 to 2,473 flops each, since each passes through a lane's chain, and
chain 8 is clocked by ``ring_clk`` and holds the 73 flops of the register
ring and its reset synchronizer. A lockup latch (``sg13g2_dllrq_1``) sits
where each top chain enters a lane. The chains shift at 20 MHz with
``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset
synchronizers, so the chip's test controller must hold ``rst_n`` and
``ring_rst_n`` high during shift. Every chain was shifted through on run
r13's final netlist (``make scan-shift``).

The SRAMs' BIST ports are tied off inside the block and A_DLY is tied high, as
the macros' datasheet asks. The chip cannot run the macros' own BIST through
this block.

SRAM release
------------

This SRAM release withdraws RM_IHPSG13_1P_2048x64_c2_bm_bist, on which the
burst buffer was first planned. Each of the buffer's two slots is now a pair of
RM_IHPSG13_1P_1024x64_c2_bm_bist macros selected by address bit 10
(``u_bank0`` to ``u_bank3``). The read latency stays at one cycle, so the ports
behave cycle for cycle as they did with the old buffer. Each lane holds one
RM_IHPSG13_1P_256x48_c2_bm_bist, which makes eight SRAMs in all.

The kit set-up leaves the withdrawn macro out of the memory list that the flow
reads, so any netlist that still names it fails to link. The chip's own memory
list, LVS and fill set-up must take the 1024x64 and 256x48 views of this
release.

Estimates and limits
--------------------

- Both SRAMs of this release have slow, typical and fast views, so no figure
  rests on a typical-only view. Their fast view is at −55 °C (Views, above).
- The top's workload power counts each lane at 20.53 mW, the power of the
  lane's own latency run, because the lane's Liberty view carries no power.
  The drop from the ring to a lane cell adds the worst points of the two
  levels, which need not lie on one path, so it is an upper bound.
- The top is timed with the lanes' Liberty views, which are written from the
  lane's routed database with placement-estimated parasitics. The flat timing
  check, with both levels' extracted parasitics, keeps +0.327 ns of setup
  and +0.084 ns of hold on sign-off's views (run r13).
- The Liberty models of ``fec_top`` carry no OCV and only the latest
  clock-to-output path (Views, above). Against the routed top on run r13 the
  models' setup and hold times on ``dmd_*`` and ``mac_ready`` are 0.17 to
  0.30 ns smaller at slow, and the minimum clock-to-output of ``dmd_ready``
  is 0.37 ns later at slow and 0.13 ns later at fast in the functional mode.
- Bursts shorter than two bytes a cycle are decoded at the rates given in
  :doc:`rates`, below the two bytes a cycle of the workload.
