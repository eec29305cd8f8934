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
databases of both levels and the installed tools, and checks each one. The
figures below are release 1.2.1's from run r23 (``runs/r23_release.rst``),
unless a table names another run. r23 built both levels from the RTL in a
fresh clone, as the release run of 1.2 (r22) did, and gave r22's figures at
both levels; run r21, the ``--record`` run of release 1.2's content, built a
top that parts from these at the global route, with +0.613 ns of setup and
+0.064 ns of hold at sign-off against +0.673 and +0.055 ns.

=========  ====================================================================
View       Contents
=========  ====================================================================
GDS        ``fec_top.gds``, the complete layout, with the four lanes and all
           eight SRAMs merged in
LEF        ``fec_top.lef``, the abstract: the outline, the 137 signal pins on
           their edges and layers with their antenna figures, VDD and VSS as
           the four sides of the ring, Metal1 to Metal5 blocked over the
           whole die, and TopMetal1 and TopMetal2 blocked inside the ring and
           over the block's own straps, wires and vias outside it
Liberty    ``fec_top_MODE_CORNER_late.lib`` and ``_early.lib``, a pair for
           each mode (func, shift) and corner: slow (1.08 V, 125 °C),
           typical (1.20 V, 25 °C) and fast (1.32 V, −40 °C)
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

The chip's SDC copies hold the block's clocks, port budgets and exceptions,
each exception with its reason. The block's own SDC counts its port budgets
from a register near the mean clock arrival at its registers. A macro has no
such pin, so the copies count every port delay from the clock at the
``fec_top`` pin, with the arrival of that register added to an input's budget
and subtracted from an output's (late arrival at slow for ``-max``, early at
fast for ``-min``).

Timing models
-------------

Each Liberty library describes the block at its pins as the routed top gives
it under its own constraints, with OCV and clock uncertainty. OpenSTA's model
generator writes every arc at its nominal delay and keeps only the latest
path of each clock-to-output arc, so its output is a raw model.
``scripts/correct_model.py`` shifts each arc of the raw model by one offset,
found by timing every pin of the routed top and of the raw model in the same
way (``scripts/port_figures.tcl``), until the model's figures at the pins
meet the routed top's. The modes differ in their arcs (in shift both resets
reach registers of both clocks, and ``rst_n`` reaches ``dmd_ready``), so each
mode has its own libraries.

The chip reads the two libraries of a mode and corner as the max and min views
of one macro (``read_liberty -max`` and ``-min`` in OpenSTA, or its timer's
minimum library). The late library serves setup and gives each output its
latest clock-to-output time, the early one serves hold and gives the
earliest. They differ only in the output arcs. The latest and earliest
arrivals at ``dmd_ready`` lie 0.76 ns apart at slow (rising), further than
the derates on one arc can span, so one arc cannot carry both.

OCV is counted once. The chip applies the block's 5% early and late derates to
the model's delay arcs, as the copies of the SDC do, and the output arcs are
written for exactly those derates. The setup and hold arcs already hold the
block's own OCV, so the chip must not derate the macro's timing checks
(``-cell_check``), and a chip that derates its cells otherwise keeps 0.95 and
1.05 on the ``fec_top`` instance. The clock uncertainty is the chip's, applied
at the pins as for any register.

``rst_n`` and ``ring_rst_n`` each have a setup arc against their clock that
holds the block's wire to its synchronizers, without clock latency. The copies
of the SDC keep the block's ``set_max_delay -ignore_clock_latency`` of one
core period (9.765625 ns) from these pins and no hold check, so the chip's
wire to the pin and the block's wire behind it are timed against that period
together.

``make handoff-compare`` times every pin of both levels in every mode and
corner, the top's pairs under the copies of the SDC and the lanes' views
under the lane's own constraints, and fails where any figure is more than
1 ps optimistic. ``make handoff`` runs it, and shows release 1.0's model,
which the generator alone wrote, failing it by up to 2.99 ns against this
release's routed top (run r23).

.. list-table:: Views against the routed levels, run r23 (ps; no figure is optimistic by more than 0.2 ps)
   :header-rows: 1

   * - Views
     - Mode
     - Figures a corner
     - Most pessimistic, slow / typical / fast
   * - ``fec_lane`` views
     - func
     - 348
     - 1,711 / 1,103 / 751 (``rst_n``), other pins 1.1
   * - ``fec_lane`` views
     - shift
     - 346
     - 1.1 / 1.1 / 1.1
   * - ``fec_top`` pairs
     - func
     - 526
     - 1.1 / 1.1 / 1.1
   * - ``fec_top`` pairs
     - shift
     - 533
     - 10.5 / 5.7 / 4.6 (``rst_n``), other pins 1.1

The lanes' views, with which the top is built and signed off, are written the
same way from the routed lane, one library a corner for both modes and both
analyses, since sign-off reads one. The lane's ``rst_n`` is a synchronous
input in the functional mode and a latency-free bound in shift, where the
top's ``rst_n`` pin reaches it directly, so its arc carries the shift
reading and is 1.71 ns pessimistic in the functional mode at slow (1.28 ns in
release 1.0.2).
In run r15 the top's path from ``u_core_reset`` to the lanes kept 2.00 ns
of setup slack with it.

Outline and pins
----------------

The die is 4,090.08 × 2,094.12 µm and the core 4,040.16 × 2,041.20 µm
(:doc:`floorplan`, Outlines at RTL freeze). The outline and the pin order below
were frozen together at RTL freeze, and the neighbours' buses are built to this
order. ``flow/fec_top.pins.tcl`` is the one source of the order, and the
floorplan check (``make check-floorplan-top``) holds the placed top to it.

Every signal pin is a 0.24 × 1.00 µm rectangle that starts at the die edge and
reaches 1 µm into the die. The positions below are pin centres, measured from
the die's south-west corner on the routed top (run r14, the same as in
release 1.0). Release 1.0.2 keeps them: its hand-off LEF (run r16) gives the
same outline, pins and ring pins as release 1.0.1's once the antenna figures
are set aside, and differs otherwise only in three more TopMetal1
obstructions outside the ring (a wire of ``scan_in[1]`` and its two vias at
x = 0.82 to 2.46 µm, y = 1,511.18 to 1,527.10 µm). Release 1.1's hand-off LEF
(run r18) is byte for byte the one that the same script writes from release
1.0.2's routed top, antenna figures included. Release 1.2's LEF has release
1.1's outline and every pin shape for shape (``make check-lef-pins`` against
r19's LEFs, run r21), and the antenna figures of its own routing.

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
registers, flat through the lanes, on the routed layout of run r23
and sign-off's extraction
(``scripts/integration_figures.py``). The port registers are the first
register behind each input and the last ahead of each output. Each register's
figure is the middle of its early and late arrival with 5% OCV, and the skew
is the largest less the smallest.

.. table:: Clock insertion delay (ns)

   ============  ===========  ======  =============================  =====  =====  =====  =====  =====
   Clock         Mode         Corner  Registers                      Count  Min    Mean   Max    Skew
   ============  ===========  ======  =============================  =====  =====  =====  =====  =====
   ``clk``       func         slow    port registers                 190    3.657  3.869  4.128  0.471
   ``clk``       func         slow    top registers                  3285   3.736  3.982  4.382  0.646
   ``clk``       func         slow    all registers, lanes included  20221  3.451  3.825  4.382  0.931
   ``clk``       shift        slow    port registers                 189    3.657  3.869  4.128  0.471
   ``clk``       shift        slow    top registers                  3285   3.736  3.982  4.382  0.646
   ``clk``       shift        slow    all registers, lanes included  20221  3.451  3.825  4.382  0.931
   ``clk``       func         typ     port registers                 190    2.330  2.463  2.644  0.313
   ``clk``       func         typ     top registers                  3285   2.372  2.536  2.799  0.427
   ``clk``       func         typ     all registers, lanes included  20221  2.215  2.456  2.799  0.584
   ``clk``       shift        typ     port registers                 189    2.330  2.463  2.644  0.313
   ``clk``       shift        typ     top registers                  3285   2.372  2.536  2.799  0.427
   ``clk``       shift        typ     all registers, lanes included  20221  2.215  2.456  2.799  0.584
   ``clk``       func         fast    port registers                 190    1.617  1.712  1.831  0.213
   ``clk``       func         fast    top registers                  3285   1.633  1.757  1.937  0.304
   ``clk``       func         fast    all registers, lanes included  20221  1.530  1.704  1.937  0.408
   ``clk``       shift        fast    port registers                 189    1.617  1.713  1.831  0.213
   ``clk``       shift        fast    top registers                  3285   1.633  1.757  1.937  0.304
   ``clk``       shift        fast    all registers, lanes included  20221  1.530  1.704  1.937  0.408
   ``ring_clk``  func, shift  slow    port registers                 66     0.545  0.548  0.552  0.007
   ``ring_clk``  func, shift  slow    top registers                  73     0.545  0.549  0.552  0.007
   ``ring_clk``  func, shift  slow    all registers, lanes included  73     0.545  0.549  0.552  0.007
   ``ring_clk``  func, shift  typ     port registers                 66     0.342  0.345  0.347  0.005
   ``ring_clk``  func, shift  typ     top registers                  73     0.342  0.345  0.347  0.005
   ``ring_clk``  func, shift  typ     all registers, lanes included  73     0.342  0.345  0.347  0.005
   ``ring_clk``  func, shift  fast    port registers                 66     0.224  0.227  0.230  0.006
   ``ring_clk``  func, shift  fast    top registers                  73     0.224  0.227  0.230  0.006
   ``ring_clk``  func, shift  fast    all registers, lanes included  73     0.224  0.227  0.230  0.006
   ============  ===========  ======  =============================  =====  =====  =====  =====  =====

The port budgets count from the register that the SDC picks nearest the mean
arrival at the top's own registers, 3.982 ns at slow, 2.536 ns at typical and
1.757 ns at fast on ``clk``, and 0.549, 0.345 and 0.227 ns on ``ring_clk``
(run r23). The chip's tree should balance the ``clk`` pin against the
demodulator's and the MAC's registers by that delay. The last column below is
the port register farthest from that register's arrival.

.. table:: Origin of the port budgets (ns)

   ============  ===========  ======  ===========================================  =======  ========  ======================
   Clock         Mode         Corner  Reference register                           Arrival  Top mean  Farthest port register
   ============  ===========  ======  ===========================================  =======  ========  ======================
   ``clk``       func         slow    ``u_collect.u_bursts.entries[591]$_DFF_P_``  3.982    3.982     0.325
   ``clk``       shift        slow    ``u_collect.u_bursts.entries[591]$_DFF_P_``  3.982    3.982     0.325
   ``clk``       func         typ     ``u_config.entry[7].fields[20]$_DFF_PN0_``   2.536    2.536     0.206
   ``clk``       shift        typ     ``u_config.entry[7].fields[20]$_DFF_PN0_``   2.536    2.536     0.206
   ``clk``       func         fast    ``u_buffer.capture3[41]$_DFF_P_``            1.757    1.757     0.139
   ``clk``       shift        fast    ``u_buffer.capture3[41]$_DFF_P_``            1.757    1.757     0.139
   ``ring_clk``  func, shift  slow    ``u_ring_reset.stage1$_DFF_PN0_``            0.549    0.549     0.004
   ``ring_clk``  func, shift  typ     ``u_ring_node.segment[7]$_DFFE_PN0P_``       0.345    0.345     0.003
   ``ring_clk``  func, shift  fast    ``ring_command[19]$_DFFE_PP_``               0.227    0.227     0.003
   ============  ===========  ======  ===========================================  =======  ========  ======================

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

A read of channel 63 returns two 8-bit counts of
the traffic that the block drops, with status done: the bursts discarded at
their first beat (channel 48 or above, or unconfigured) in the n field
(bits 23:16) and the unframed beats in the depth field (bits 10:3). The other
fields read zero. Both counts are cleared by the core reset only and wrap at
256, so the host takes the difference of two reads and must read at least
once in every 256 steps (2.5 µs of unframed beats at one a cycle). A write of
channel 63 and any command to channels 48 to 62 are refused. :doc:`interface` (Register ring) gives the response and the cases
that meet a read, and :doc:`specification` (Discard counts) when each count
steps.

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
   * - ``scan_in``
     - ``clk`` and ``ring_clk``
     - shift
     - 0.2 and 20 ns
     -
   * - ``scan_en``
     - ``clk`` and ``ring_clk``
     - test, between shift and capture
     - no budget: each change reaches the pin at least 9.450 ns before the
       next edge, and may come from the last edge on (hold time −0.107 ns;
       run r23, Scan enable)
     -
   * - ``scan_out``
     - ``clk`` and ``ring_clk``
     - shift
     -
     - 0.0 and 20 ns

At 102.4 MHz this leaves the demodulator 4.4 ns after the clock edge to drive
its beat to the block's pins, and gives the MAC 4.9 ns from the block's pins to
its own registers.

The block meets every budget. The tables below are the timing at the pins,
flat through the lanes (run r23). Slack is taken with the SDC's
clock uncertainty. The times at the pins leave it out and count from the clock
edge at the ``clk`` or ``ring_clk`` pin, setup and hold times from the
capturing edge and clock-to-output from the launching one. A negative setup
time means that data may arrive after the clock edge at the pin.

.. table:: Inputs (ns)

   ============================================  ============  =====  ======  ===========  ==========  ==========  =========
   Ports                                         Clock         Mode   Corner  Setup slack  Hold slack  Setup time  Hold time
   ============================================  ============  =====  ======  ===========  ==========  ==========  =========
   ``dmd_valid``, ``dmd_data``, ``mac_ready``    ``clk``       func   slow    1.003        0.374       -0.118      3.559
   ``ring_si``, ``ring_shift``, ``ring_update``  ``ring_clk``  func   slow    25.700       0.844       2.224       -0.173
   ``dmd_valid``, ``dmd_data``, ``mac_ready``    ``clk``       func   fast    3.553        0.225       -0.332      1.593
   ``ring_si``, ``ring_shift``, ``ring_update``  ``ring_clk``  func   fast    27.415       0.415       0.847       -0.050
   ``scan_in``                                   ``clk``       shift  slow    27.673       0.500       -2.154      3.432
   ``scan_in``                                   ``ring_clk``  shift  slow    27.730       0.646       0.194       0.025
   ``scan_in``                                   ``clk``       shift  fast    28.765       0.259       -0.910      1.560
   ``scan_in``                                   ``ring_clk``  shift  fast    28.221       0.324       0.040       0.042
   ============================================  ============  =====  ======  ===========  ==========  ==========  =========

.. table:: Outputs (ns)

   ==========================================================  ============  =====  ======  ===========  ==========  ===================  ===================
   Ports                                                       Clock         Mode   Corner  Setup slack  Hold slack  Clock-to-output max  Clock-to-output min
   ==========================================================  ============  =====  ======  ===========  ==========  ===================  ===================
   ``dmd_ready``, ``mac_valid``, ``mac_data``, ``mac_status``  ``clk``       func   slow    1.780        0.495       6.967                4.327
   ``ring_so``                                                 ``ring_clk``  func   slow    27.815       0.550       1.261                1.122
   ``dmd_ready``, ``mac_valid``, ``mac_data``, ``mac_status``  ``clk``       func   fast    3.432        0.163       2.978                1.882
   ``ring_so``                                                 ``ring_clk``  func   fast    28.228       0.189       0.510                0.455
   ``scan_out``                                                ``clk``       shift  slow    27.601       0.985       6.280                4.818
   ``scan_out``                                                ``ring_clk``  shift  slow    27.544       0.759       1.532                1.330
   ``scan_out``                                                ``clk``       shift  fast    28.691       0.321       2.853                2.039
   ``scan_out``                                                ``ring_clk``  shift  fast    28.141       0.255       0.598                0.521
   ==========================================================  ============  =====  ======  ===========  ==========  ===================  ===================

In shift mode the scan pins keep at least 27.5 ns of setup slack and 0.25 ns
of hold slack at either clock (run r23). ``scan_en`` has no row here: both
modes hold it by case analysis, and its own figures are under Scan enable.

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

Supply figures at the typical corner come from sign-off (run r23). Current
is the power over the corner's VDD. The drop is static, the top's from its
ring to the lane pins and the lane's from its pins to its cells, and the worst
path adds the two levels' worst points.

.. table:: Supplies

   =================  ============================  =======================  ============  =============  =============  =====
   Level              Workload run, corner          Power (mW)               Current (mA)  VDD drop (mV)  VSS drop (mV)  Limit
   =================  ============================  =======================  ============  =============  =============  =====
   ``fec_lane``       test=workload, typ_1p20V_25C  21.65 (one lane)         18.0          0.97 (0.081%)  1.07 (0.089%)  1.5%
   ``fec_top``        test=workload, typ_1p20V_25C  116.41 (lanes included)  97.0          7.07 (0.589%)  6.73 (0.561%)  1.5%
   ring to lane cell  sum of both levels                                                   8.04 (0.670%)  7.80 (0.650%)  3%
   =================  ============================  =======================  ============  =============  =============  =====

The lane's workload run gives the lane the traffic that each lane receives in
the top's workload: bursts of 32 codewords (n 255, T 16, three trials) every
4,080 cycles, the top bench's error profiles, and the dispatch and collect
handshakes of three lanes beside it. Measured at the ports, a lane of the top
takes 2.103 codewords per 1,000 cycles with 18.5 errors a codeword, the lane
run 2.109 with 18.3 (``scripts/lane_traffic``). The top counts each of its
four lanes at that run's power. Release 1.2's lanes take 21.65 mW against
release 1.1's 18.99 mW, 2.7 mW of it for the spare groups and the tree's
branches to their clock gates. Activity comes from simulations without cell
delays, so glitch power is left out, and the figures are estimates.

Antenna figures
---------------

Every signal pin of ``fec_top.lef``, and of the lane's abstract that the top's
flow reads, carries the antenna figures of the routed level
(``flow/antenna_figures.tcl``, named in each LEF):

===========================  ===================================================
Statement                    Figure
===========================  ===================================================
``ANTENNAGATEAREA``          the gate area that an input's net reaches inside
                             the block, the lanes' and SRAMs' pins included
``ANTENNADIFFAREA``          the diffusion on the net: the driver of an output,
                             the diodes on an input
``ANTENNAPARTIALMETALAREA``  the net's routed metal inside the block, a layer
                             at a time, with the pins' own partial areas
``ANTENNAPARTIALCUTAREA``    the same for each via layer
===========================  ===================================================

Of the top's 137 signal pins, the 60 inputs carry gate areas and the 77
outputs diffusion areas. In release 1.2 one input, ``dmd_data[6]``, also has a
diode on its net, which antenna repair put there. The chip's
antenna check adds its own wire to a pin's partial areas and holds the sum
against the pin's gate area. OpenROAD's ``check_antennas`` reads the gate
and diffusion figures of a macro pin, but not its partial areas.

Metal density
-------------

The block is delivered without metal fill, and the chip's fill covers it. The
kit's density rules are judged over the whole chip and in 800 µm windows,
which along the block's edges take in the chip around it, and the kit's
filler fills only inside the seal ring that the chip draws. Fill added in the block's own flow would not
show in its timing either, since the extraction here leaves fill shapes out:
on release 1.0's top, OpenROAD's ``density_fill`` added 264,595 shapes and the
extracted SPEF came out unchanged.

.. list-table:: Density of the delivered GDS, run r21 (``make density-report``)
   :header-rows: 1

   * - Layer
     - Density
     - Kit's global range
   * - Activ
     - 32.76%
     - 35 to 55%
   * - GatPoly
     - 20.65%
     - 15% at least
   * - Metal1
     - 27.05%
     - 35 to 60%
   * - Metal2
     - 13.89%
     - 35 to 60%
   * - Metal3
     - 15.94%
     - 35 to 60%
   * - Metal4
     - 15.49%
     - 35 to 60%
   * - Metal5
     - 7.12%
     - 35 to 60%
   * - TopMetal1
     - 7.83%
     - 25 to 70%
   * - TopMetal2
     - 11.57%
     - 25 to 70%

Every metal is below the kit's global minimum, and Activ too. The chip must
fill Activ and Metal1 to TopMetal2 inside the block's outline with the kit's
filler until the global rules and the 800 µm windows of Metal1 to Metal5
(M1Fil.h to M5Fil.h, with 207 markers in all on this GDS) are met, and must time
the block with its fill extracted, from the hand-off netlists
and its own extraction of the filled layout. Fill adds capacitance that the
block's sign-off has not counted, and how much the kit's fill adds is not
measured here. The block is closed with a fill budget of 5% of every
capacitance on the PDK's own cell views (:doc:`constraints`, Setup margin for
the chip), which ``make signoff`` checks (``check-flat-fill``). In release 1.2
that case keeps +0.199 ns of setup and +0.002 ns of hold (run r23), against
+0.402 and +0.061 ns in release 1.0.2. The sweep below is release 1.0.2's and
was not repeated:

.. list-table:: Flat timing on the PDK's views with scaled capacitance, release 1.0.2, run r16 (func; ns)
   :header-rows: 1

   * - Capacitance
     - Setup, slow
     - Hold, fast
   * - as extracted
     - +0.458
     - +0.062
   * - +5% (the fill budget)
     - +0.402
     - +0.061
   * - +10%
     - +0.177
     - +0.061
   * - +13%
     - +0.050
     - not run
   * - +14%
     - +0.006
     - not run
   * - +20%
     - −0.302
     - +0.060
   * - +30%
     - −0.878
     - +0.058

Under added capacitance the worst setup endpoints are a dispatch register
(``dsp_byte[6]``), the enable of the first buffer SRAM (``u_bank0``) and the
input stage's capacity counter, all on long wires of the logic strip.

Test
----

There are nine scan chains. Chains 0 to 7 are clocked by ``clk`` and hold
2,473 to 2,475 flops each in release 1.2, since each passes through a lane's
chain, and chain 8 is clocked by ``ring_clk`` and holds the 73 flops of the
register ring and its reset synchronizer. The spare flops are in no chain. A
lockup latch (``sg13g2_dllrq_1``) sits
where each top chain enters a lane. The chains shift at 20 MHz with
``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset
synchronizers, so the chip's test controller must hold ``rst_n`` and
``ring_rst_n`` high during shift. Every chain was shifted through on run
r13's final netlist (``make scan-shift``), on release 1.1's in runs r18 and
r19, on release 1.2's in runs r21 and r22, and in run r23.

Scan enable
-----------

``scan_en`` is high for each shift and low for each capture, and low outside
test. Both modes hold it by case analysis, so neither times its changes, and
the block's timing views carry no arc of it. Its changes are timed here, in
shift with ``test_mode`` high and the case analysis lifted, from the
``scan_en`` pin to the scan enable pin (SCE) of every scan flop and clock
gate, flat through the lanes, on the routed layout of run r23 with sign-off's
extraction (``scripts/integration_figures.py``). The setup time is how long
before the capturing edge at the ``clk`` or ``ring_clk`` pin a change must
reach the ``scan_en`` pin, and the hold time how long after the last edge it
must wait; a negative hold time means that it may change that much before the
edge. Of the block's 20,605 scan enable pins, 20,090 are reached from
``scan_en``; the other 515 belong to the spare groups' flops and clock gates
and are tied.

.. table:: Scan enable (ns)

   ============  ======  ======  ==============  ================  ==========  =========
   Clock         Corner  Pins    Latest arrival  Earliest arrival  Setup time  Hold time
   ============  ======  ======  ==============  ================  ==========  =========
   ``clk``       slow    20,017  12.415          4.381             9.450       -0.319
   ``clk``       fast    20,017  5.003           1.926             3.668       -0.107
   ``ring_clk``  slow    73      7.162           5.306             7.019       -5.026
   ``ring_clk``  fast    73      3.060           2.275             2.988       -2.141
   ============  ======  ======  ==============  ================  ==========  =========

The chip's test controller must therefore bring each change of ``scan_en``
to the block's pin at least 9.450 ns before the next ``clk`` or ``ring_clk``
edge at the block's clock pins, and may make it at the edge before (the worst
hold time is −0.107 ns, at fast); the chip adds its own clock uncertainty and
wire. At the 20 MHz shift rate that is 9.45 of the 50 ns between edges.
Capture at 102.4 MHz is not a mode of the block, and no run times it.

Spare cells
-----------

Both levels carry groups of spare cells for a metal-only fix after tapeout
(:doc:`specification`, Spare cells): 21 groups in each lane and 19 at the top,
3,914 cells in the block. Each group holds 4 scan flops with reset, 20 gates, a
clock gate that already clocks the group's flops, taps of the core reset and
the scan enable, and tie cells on every input. A fix of about 20 gates and 4
flops finds a whole group within 290 µm of any logic cell (268 and 270 µm
measured in the lane and at the top). The spares are named ``spare_GG_*``, and
``build/LEVEL/reports/spares.txt`` lists each with its group, cell and place.
A fix inside a lane changes all four lanes, since they are one block. The
netlists and the GDS hold the spares. They have no path to a pin, so the
timing views carry no arc of theirs.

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
- Power comes from simulations without cell delays, and each lane of the top
  counts at the power of the lane's workload run, whose traffic is built to
  the figures of a lane in the top's workload (Power, above). The drop from
  the ring to a lane cell adds the worst points of the two levels, which need
  not lie on one path, so it is an upper bound.
- The models and the lanes' views are corrected at the conditions of the
  comparison: each input driven by an sg13g2_buf_4, each output loaded with
  10 fF, and the clock pins driven as in the SDC. Away from those conditions
  the arcs keep the generator's dependence on slew and load.
- The chip's fill is not in any extracted figure. The block holds a budget
  of 5% more capacitance on the PDK's own cell views (Metal density, above).
- On the PDK's own cell views (revision 0.1.4, whose pin capacitances lie
  about 7% above the copies that sign-off reads) the block meets setup flat
  with +0.355 ns and hold with +0.002 ns, where sign-off's views give +0.673
  and +0.055 ns (run r23).
- Bursts shorter than two bytes a cycle are decoded at the rates given in
  :doc:`rates`, below the two bytes a cycle of the workload.
