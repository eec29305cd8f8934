Timing constraints
==================

Each level has one SDC file per mode in ``constraints/``: ``fec_lane.func.sdc``,
``fec_lane.shift.sdc``, ``fec_top.func.sdc`` and ``fec_top.shift.sdc``. They
share ``fec_environment.sdc``, which sets the drivers, loads and on-chip
variation of every port and brings in the sign-off command's helper for port
budgets. The files are read from the project's root, by the flow as well as by
sign-off, and every file is arranged by clock and then by interface.

Clocks and modes
----------------

The clocks carry the names of their ports. The core clock runs at the
specification's 102.4 MHz in functional mode and at the tester's 20 MHz in scan
shift. The ring clock is asynchronous to it in both modes.

=========  =========  ===========  ===========  ======================
Clock      Port       func         shift        Uncertainty setup/hold
=========  =========  ===========  ===========  ======================
clk        clk        9.765625 ns  50 ns        0.3 ns / 0.05 ns
ring_clk   ring_clk   50 ns        50 ns        1.5 ns / 0.05 ns
=========  =========  ===========  ===========  ======================

Every cell and net is derated by 5% early and late, clock and data paths alike.
The modes differ only in the two test controls, which are held by case analysis.

=====  =========  =========  ================================================
Mode   scan_en    test_mode  What is timed
=====  =========  =========  ================================================
func   0          0          functional paths, reset synchronizers in place
shift  1          1          scan chains, clock gates open, resets bypassed
=====  =========  =========  ================================================

Every input is driven by ``sg13g2_buf_4`` and every output carries 10 fF. Port
delays are given against the mean clock arrival at the level's registers
(``at_mean_arrival``). Before the clock tree is built this is the ideal clock,
and once the flow has set ``::clock_tree_built`` and read the SDC again it is
the register nearest the mean at every corner.

Port budgets
------------

A budget is the share of the cycle that lies outside the level. An input delay
is the time after the clock at which the signal reaches the pin, and an output
delay is the time that the receiver still needs after the pin.

The top's budgets are those of the specification.

=======================  =====  ===============  ===============
Ports                    Mode   Input min / max  Output min / max
=======================  =====  ===============  ===============
dmd_*, mac_*             both   0.2 / 4.4 ns     0.0 / 4.9 ns
ring_si, ring_shift,     both   0.2 / 20 ns      0.0 / 20 ns
ring_update, ring_so
scan_in[8], scan_out[8]  both   0.2 / 20 ns      0.0 / 20 ns
scan_in[7:0],            func   0.2 / 4.4 ns     0.0 / 4.9 ns
scan_out[7:0]
scan_in[7:0],            shift  0.2 / 20 ns      0.0 / 20 ns
scan_out[7:0]
=======================  =====  ===============  ===============

The scan pins are quiet in functional mode and nothing samples them there.
They still get the north buses' budgets, so that no port is left unconstrained
in either mode. Chain 8 is clocked by ``ring_clk`` and keeps the ring's budget.

The lane's budgets are our own, derived below.

=======================  =====  ===============  ===============
Ports                    Mode   Input min / max  Output min / max
=======================  =====  ===============  ===============
dsp_*, col_*             both   0.1 / 3.0 ns     0.0 / 3.0 ns
rst_n                    func   0.1 / 5.0 ns     none
scan_in, scan_out        func   0.1 / 3.0 ns     0.0 / 3.0 ns
scan_in, scan_out        shift  0.2 / 20 ns      0.0 / 20 ns
=======================  =====  ===============  ===============

Lane budgets from the top's wires
---------------------------------

The lanes sit in a row along the south edge of the top with 40 um channels.
Each lane core is 800 x 1,090 um, and its ports take the east 200 um of its
north edge (the rest holds the lane memory and its halo). Lanes 0 and 1 are
placed R0 and lanes 2 and 3 mirrored, so all four port strips face the middle
of the die. Dispatch and collect sit in the middle of the top's 266 um strip,
above a 40 um band that is kept free for pin access along the lanes.

The longest wire runs from dispatch to the far end of lane 0's port strip (and,
by symmetry, of lane 3's). For a die 3,450 um wide that is about 1,070 um
across and 175 um down, 1,250 um in all. We allow 25% for routing around the
strip's cells and take 1,600 um. This was derived on the planned outline. The
frozen die is 4,090 um wide, and its longest such wire is measured by the
routed top's timing rather than estimated here.

We estimated its delay in OpenSTA at the slow corner (1.08 V, 125 C), with the
signal-wire resistance and capacitance of the flow (2.07 ohm/um, 0.173 fF/um)
raised by 11% for the maximum-RC corner, modelled as a pi network:

=====================================================  ==========
Item                                                   Delay
=====================================================  ==========
``sg13g2_sdfrbp_1`` clock to output                    0.32 ns
``sg13g2_buf_8`` driving the wire                      0.22 ns
1,600 um of wire                                       0.43 ns
5% late derate                                         0.05 ns
Skew between the top's flop and the lane's registers   0.50 ns
Arrival at the lane pin                                1.52 ns
=====================================================  ==========

A repeater in the middle of the wire gives 0.98 ns before derate, which is
practically the same. The skew allowance is the sign-off limit for port
registers at a level with macros (500 ps from the mean arrival), since the top's
clock tree is balanced to the lane's own insertion delay from its timing views.

On the return path the lane's output cell drives the same wire, and the
collector selects one of the four lanes with a 4-to-1 multiplexer and captures
the beat in its output queue. From the lane pin that is 0.20 ns for the first
half of the wire, 0.40 ns for a repeater and the second half, 0.47 ns for
``sg13g2_mux4_1`` and 0.37 ns of setup, 1.44 ns in all, or 1.51 ns derated and
about 2.0 ns with the skew allowance.

We round both up to 3.0 ns. That leaves the top a margin of 1.5 ns on the
inputs and 1.0 ns on the outputs for what the floorplan does not show yet, and
leaves the lane 9.766 - 0.3 - 3.0 = 6.47 ns for the path from each pin to its
port register, which needs about 1 ns. The minimum input delay of 0.1 ns is the
fast-corner clock to output of the top's flop (0.12 ns) less its early derate,
with no credit for the wire.

The lane's ``rst_n`` comes from the top's core reset synchronizer, which sits
near the ``rst_n`` pin in the north corridor. Its tree reaches the farthest
lane pin over about 1,750 um, 2,200 um routed, through four or five buffers, so
it arrives after about 2.3 ns, or 2.8 ns with the skew allowance. We give it
5.0 ns, which leaves the lane about 4 ns for its own reset tree and the
recovery time of its flops. The reset is timed like any registered input in
functional mode, so the lane's timing views carry recovery and removal checks
for the top.

These figures rest on the planned outlines. The horizontal distance, which
dominates, follows from the lane width and the channels, so a taller lane
changes it little, but the estimate is worked again when the outline and pin
order freeze.

In scan shift the lane's ``rst_n`` is the top's pin itself (``test_mode``
bypasses the synchronizer), so it is bounded as an asynchronous input. The
lane's scan pins get the top's scan budget of 20 ns, since at 50 ns a lockup
latch and the wire to it fit easily.

Exceptions
----------

There is no multicycle path and no false path inside one clock. Every exception
is listed here and has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Files
     - Exception
     - Reason
   * - all
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode``, 0 in func and 1
       in shift
     - ``test_mode`` is static for a whole test or functional session: in
       func it keeps the reset synchronizers in the path, in shift it bypasses
       them. ``scan_en`` is low outside test, and within a test it is high for
       each shift and low for each capture. In func it selects the scan flops'
       data inputs and the clock gates' functional enables, in shift the scan
       inputs and open clock gates. Its changes between shift and capture are
       timed on their own, flat with the case analysis lifted: the tester
       makes each change at least the setup time before the next clock edge
       and no sooner than the hold time after the last one, as
       :doc:`integration` (Scan enable) gives them.
   * - top, both modes
     - ``set_max_delay -ignore_clock_latency 9.765625`` from ``rst_n`` and
       ``ring_rst_n``, with ``set_false_path -hold``
     - Both resets assert at once and release through two-flop synchronizers,
       so only the wire to each synchronizer needs a bound. In shift they reach
       the flops directly and the tester holds them still around every shift
       edge.
   * - top, both modes
     - ``set_max_delay -ignore_clock_latency 9.765625`` from ``clk`` to
       ``ring_clk`` and back, with ``set_false_path -hold``
     - The ring command and its response cross on a four-phase handshake.
       Request, acknowledge and each domain's released reset enter two-flop
       synchronizers, and the held command and response are sampled only after
       their qualifier has been synchronized. One core period bounds the data
       against its qualifier, and hold does not apply between unrelated clocks.
   * - lane, shift
     - ``set_max_delay -ignore_clock_latency 9.765625`` from ``rst_n``, with
       ``set_false_path -hold``
     - The top passes its ``rst_n`` pin straight to the lane when ``test_mode``
       is high, and the tester holds it still during shift.

The bound of one core period is kept in shift too, because the wires are the
same in both modes.

The sign-off configurations list the matching crossings for the structural
check: the resets as reset chains in functional mode, request, acknowledge and
the released resets as synchronizers, and the held command and response as
data qualified by them. ``test_mode`` is listed as static for a session.
``scan_en`` has an entry of its own for func alone, where it is held low, with
the reason above; sign-off searches func only, and takes an entry of the
scheme other only where it matches a crossing, so the entry's scheme is
static.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the level's flow
settings to the floorplan and scan targets. CI runs it on the lane after global
placement (``make check-floorplan-lane``), and ``make check-floorplan-top``
runs it on the top's placed database.

=======================  ==========================================================
Item                     Rule
=======================  ==========================================================
utilization              The level's own cells and own memories over its core less
                         its hardened partitions are 54% for the lane and 52% for
                         the top, within 1 point, on the database after scan
                         replacement (``2_scan.odb``), and the settings ask for
                         exactly that. Rounding the core to whole rows moves it by
                         less. The figure with what placement has added is printed
                         as a note.
placed                   Every instance is placed, and every macro is fixed.
scan replacement         No flop is left without a scan input.
keep-outs                No row lies within a macro's halo from the settings, and
                         once placement is legal no cell does either (global
                         placement leaves cells off the rows, so they are only
                         counted there). The halo is not zero.
pin sides                Every lane port is on the north edge. At the top the
                         ``dmd_``, ``mac_``, ``clk`` and ``rst_n`` pins are on the
                         north edge within the corridor between the two memory
                         slots, and the ``ring_``, ``scan_`` and ``test_mode`` pins
                         are on the west edge. No pin is above the level's top
                         routing layer.
memory orientation       Every signal pin of a memory lies on its south edge.
lanes (top)              Four lanes, channels of at most 40 um between them, pins
                         on each lane's north edge and its port corner towards the
                         middle of the die.
outline (top)            The die is between 1.8 and 2.2 times as wide as it is high.
routing layers           The settings' signal and clock layers and the database's
                         top routing layer stay at or below the limits file's
                         ``top_layer`` (Metal5 for the lane, TopMetal2 for the top).
=======================  ==========================================================

The chains are stitched after placement and are traced by the scan shift
simulation, not by this check. ``make check-floorplan-faults`` shows the check
failing: it moves ``dsp_valid`` to the south edge in a copy of the lane's
database, and raises the signal layers to TopMetal1 in a copy of the lane's
settings, and passes only if the check reports each fault.

What the flow reads against sign-off
------------------------------------

The flow repairs timing on its own estimates, and sign-off times the
extracted layout. The top's first routed run (r04) passed placement with
+0.36 ns and missed setup by 0.54 ns at sign-off. Since run r11 both levels
read what sign-off reads, and the guard bands left are the ones that the
remaining differences justify:

- Cell views: synthesis and repair read the flow platform's copies of the
  cell Liberty (revision 0.1.3), which sign-off times with. The flat timing
  check reads both those and the PDK's own views (revision 0.1.4), on which
  r10's hold stood 0.053 ns lower at the top and 0.03 ns lower in the lane.
  Hold repair therefore aims at 0.13 ns at the top and 0.11 ns in the lane,
  against the 0.08 ns that extraction alone needs.
- Wires: every layer's resistance and capacitance at each corner comes from
  a fit of sign-off's extraction against the routed wires of r10, per level
  (``flow/layer_rc.tcl``, written by ``scripts/fit_layer_rc.py``). It includes
  sign-off's scale of 1.12 at slow and 0.88 at fast, Metal5 at 0.228 fF/µm at
  slow (the platform gives 0.086) and cuts at 20 Ω (the platform gives 2 Ω).
  Over the top's 21,541 signal nets the placement estimate now reads a median
  of 1.00 of the extracted capacitance (1.10 before), and nets over 500 µm,
  weighted by their routed layers, 1.02 (0.54 before). The per-corner scale
  of earlier runs is gone.
- Clock wires are estimated on Metal2 to Metal5, where r06 routed them.
- Slew and capacitance are repaired 20% inside their limits, at placement,
  after the tree and again at global route, for the buffer memories' pins.
- Setup is repaired at global route to 0.0 ns in the lane and to the top's
  setup target (below) at the top, and hold repair keeps 0.2 ns of setup
  slack. The per-net spread of the fit (the 10th to 90th percentile of
  estimate over extraction is 0.84 to 1.35 on long nets) still justifies a
  margin there.
- A memory input short of hold gets its delay cell at the pin before hold
  repair, so that the delay cannot land on a driver shared with the write
  enable (r08).
- The ECO stage (``flow/eco.tcl``) extracts the routed database as sign-off
  does and repairs what still misses there, with setup counted as missed
  below the level's setup target (below), so a last miss is fixed on
  sign-off's own parasitics.

None of this enters the SDC files: sign-off reads them as committed.

Setup margin for the chip
-------------------------

Sign-off times each level on the cell views of the flow platform (revision
0.1.3) with the block's own extraction. The chip times the block flat on the
PDK's own views (revision 0.1.4) after its fill has covered the die, and
neither difference is in sign-off's figure. The margin that the chip takes is
measured on the layout, endpoint by endpoint, with the flat timing sessions of
``scripts/flat_timing.tcl``: the same netlists and sign-off's SPEF, once on
sign-off's views, once on the PDK's views, and once on the PDK's views with
every capacitance scaled by the fill budget. ``scripts/view_offsets.py`` gives
the slack that each endpoint loses against sign-off's views.

The fill budget is 5% of the wire capacitance. It is not measured here: the
block is delivered without fill, and OpenRCX in this flow ignores fill shapes
(OpenROAD's ``density_fill``, run on release 1.0's top, added 264,595 shapes
and left the SPEF unchanged). Scaling the SPEF's capacitance unit raises ground and
coupling capacitance alike, which is the effect of floating fill between
wires seen as a first-order estimate.

On release 1.0.1's layout (run r15, func at slow, the endpoints within 1 ns of
each region's worst):

===========  =========  ===============  ======================================
Region       Endpoints  PDK's views      PDK's views and fill budget
===========  =========  ===============  ======================================
fec_top      106        0.02 to 0.30 ns  0.02 to 0.50 ns (median 0.07)
each lane    about 640  0.06 to 0.27 ns  0.10 to 0.42 ns (median 0.36)
===========  =========  ===============  ======================================

The loss is not one figure for all paths. At the top the largest fall on the
buffer memories' enables (``A_MEN``, 0.50 ns), the burst queue's level
counter and its entries' clock gates (0.38 to 0.40 ns). The two sets of memory
views differ only in the form of one capacitance limit, so these losses lie in
the standard cells and wires of the paths, which run along the logic strip.
The lanes lose more in the median, but their flat slack on sign-off's views
(+1.08 ns) stands well above their own figure (+0.40 ns), which lies on the
path from the lane's ``rst_n`` under its 5.0 ns port budget, more than the
top's reset tree takes. The chip's case leaves them +0.69 ns. The top's own figure equals its flat one (+0.165 ns), so the
top alone must carry the margin.

The top's setup target is therefore 0.6 ns: the 0.50 ns of the worst endpoint,
and 0.03 ns by which sign-off read below the flow's own extracted figure in
r15, rounded up. The repair at global route and the ECO stage aim at it
(``route(setup_margin)``, ``eco(setup_target)``); the ECO measures it as
sign-off does, on the extracted level with the SDC's derates and uncertainty.
The lane keeps 0.0 ns. ``make check-flat-fill`` times the chip's case in both
modes (setup at slow, hold at fast) in the parasitic part of ``make signoff``.

The target sets the worst case, not every case. In release 1.2 (run r21) the
top's repair met it (+0.613 ns at sign-off), and the chip's case kept
+0.160 ns at the same kinds of endpoint: the third buffer memory's enable
lost 0.45 ns and the burst queue's level counter 0.43 ns. Release 1.0.2 kept
+0.402 ns only because its worst losers had slack to spare.
