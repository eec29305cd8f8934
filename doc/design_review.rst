Design review
=============

Before design work started, the plan was reviewed by engineers who had no part
in it and who worked from the requirements and the plan alone. They took
concrete cases through it step by step, recomputed its budgets and reported
only faults that they could show. Rows DR-1 to DR-8 are their findings. Rows
DR-9 to DR-13 came from a second reading of the plan against its own reset and
rate rules, and DR-14 from the first synthesis. Every fix is now part of the :doc:`specification` or of the
:doc:`floorplan`.

A test named ``fec_top_tb`` or ``fec_lane_tb`` is a run of the top or lane
testbench (``tb/fec_top_tb.sv``, ``tb/fec_lane_tb.sv``) with that ``test``
plusarg. A cover marked planned has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The success rule did not require deg Λ = L. A 40-byte codeword with
       T = 2 and three errors ends with L = 2 and a Λ of degree 1, whose one
       root passed the rule, and the word left marked corrected with nonzero
       syndromes. A pass-0 case at n = 255, T = 16 does the same.
     - serious
     - A pass succeeds only when deg Λ = L, Λ has L distinct roots among the
       codeword's positions, and 2L − ρ ≤ 2T. The model decides by the same
       rule (specification, Passes and trials).
     - ``fec_lane_tb`` dr1 and ``fec_top_tb`` dr1, both with the two cases,
       and the benches' check that every corrected codeword has zero syndromes.
   * - DR-2
     - The ring command crossed on toggle flags, each cleared by its own
       domain's reset. After an odd number of commands, a core reset alone left
       the clk side seeing a new request, and it wrote the held command again.
       A ring reset alone flipped the request and executed an all-zero
       command.
     - serious
     - Four-phase request and acknowledge. Each half is held in reset by both
       resets, the held command is never cleared while a request is
       outstanding, and a command that a core reset cuts off reads back as
       cancelled (specification, Resets).
     - ``fec_top_tb`` resets and ring, with each reset asserted in every cycle
       of a ring write and a ring read, then a read-back of every channel
       touched.
   * - DR-3
     - CHIEN_POSITIONS could be set to 2 or 3 while a trial count of 3 stayed
       legal. At 2, four passes take 672 cycles against the 510 a lane has per
       codeword, and the idle-lane latency exceeds 720 cycles. At 3 they take
       500 of the 510.
     - serious
     - TRIALS_MAX follows from CHIEN_POSITIONS with a 5% margin, the ring
       refuses a larger trial count, and CHIEN_POSITIONS is 4, which keeps all
       three trials (specification, Sizing).
     - ``fec_lane_tb`` latency, whose latency_cycles is held to 720.
       The refusal itself has no run, because at CHIEN_POSITIONS = 4 the
       largest trial count is 3, the most that the 2-bit field holds.
   * - DR-4
     - Depth 1 feeds one lane at a time, so back-to-back 255-byte bursts are
       read at one byte a cycle and ``dmd_ready`` is low half of the time.
       Depth 5 read 1275 bytes in 704 cycles against 638 for writing.
     - serious
     - None for depth 1, which stays at one byte a cycle. More slots, or a
       bank select on address bit 0, would change the buffer's timing, which
       the model keeps as the original buffer's and the cycle comparison
       holds. The rate is derived in :doc:`rates` and listed below. Depth 5 is
       fixed by DR-13.
     - ``fec_top_tb`` depth1 and depth5, each printing its rate.
   * - DR-5
     - 8160-byte bursts at depth 32 alternate with 1020-byte bursts at depth 4.
       The short burst fills the free slot while the long one is still being
       read, and the next long burst waits for that read to end. The input
       idles for about 1550 of every 6141 cycles.
     - serious
     - None, for the reason given in DR-4. The rate is derived in
       :doc:`rates` and listed below.
     - ``fec_top_tb`` shortlong, printing its rate.
   * - DR-6
     - On the first floorplan figures the top came to 53.5% against 52%, the
       lane to 56% against 54%, and the four macros with the corridor took
       3,338 µm of a 3,400 µm core.
     - serious
     - Lane core of 800 × 1,090 µm (die 809.6 × 1,097.6 µm) and top core of
       3,400 × 1,780 µm (die 3,450 × 1,830 µm), at 54.0% and 51.9%
       (:doc:`floorplan`). Both outlines are derived again from the first
       synthesis before they freeze (DR-14).
     - The floorplan check in CI, which reports both utilizations, the outline
       ratio and the channel widths of the placed designs.
   * - DR-7
     - The clock plan counted eight macro clock pins at the top. The top has
       four A_CLK pins, and the four 256x48 macros are clocked inside the
       lanes.
     - minor
     - The top's sinks are the four A_CLK pins, its own registers and gates,
       and the four lane clk pins. A_BIST_CLK is tied low in the SRAM
       wrappers.
     - The top's tree in run r07 (sign-off's clocks check): 3,269 clock
       pins from the corridor clk pin, that is the 3,253 registers, 8 lockup
       latches, the four A_CLK pins and the four lane clk pins, with the 84
       clock gates between; mean register arrival 3.69 ns and port-register
       skew 0.275 ns at slow, clock-pin slew 87.6 ps at typical. The tie is in
       ``rtl/fec_sram_1024x64.v`` and ``rtl/fec_sram_256x48.v``.
   * - DR-8
     - At T = 1 the trials erase 0, 1 and 1 bytes. None of them can succeed
       once pass 0 has failed, yet each one spends a pass of lane time and
       moves ``dmd_ready`` and the reported pass.
     - minor
     - A trial whose ρ is 0 or 1, or equal to that of the pass before, is
       skipped in the specification, the model and the RTL (specification,
       Passes and trials).
     - ``fec_lane_tb`` dr8, with failing words at T = 1 and T = 2, checking
       the passes run and the pass reported.
   * - DR-9
     - The plan's configuration unit crossed the ring command as held data
       qualified by a synchronized toggle, which its own reset section rules
       out (DR-2).
     - serious
     - Four-phase request and acknowledge for the commands and for the read
       data (specification, Resets).
     - ``fec_top_tb`` ring and resets.
   * - DR-10
     - A burst for a channel that had never been written had no defined
       outcome. A channel whose depth read as 0 would hold a slot with no rows
       to read, and two such bursts would stop the input for every channel.
     - serious
     - Channels are unconfigured after a core reset. A burst for an
       unconfigured channel, or for channels 48 to 63, is accepted and
       discarded without taking a slot (specification, Input stage, rule 4).
     - ``fec_top_tb`` framing.
   * - DR-11
     - Each half of the handshake also took the other domain's reset
       asynchronously. A ring reset in the cycle in which clk captures the held
       command could clear part of it and write a channel with mixed fields.
     - serious
     - Only a domain's own reset acts asynchronously. The other domain's reset
       arrives through a synchronizer as data and clears synchronously, and
       the minimum reset length covers that synchronizer (specification,
       Resets).
     - ``fec_top_tb`` resets, with each reset at its minimum length, alone and
       together, in every cycle of a transfer between the clocks.
   * - DR-12
     - One result field held clean, corrected, failed, truncated or overrun,
       so a codeword of a truncated burst that decoded could report only one
       of the two.
     - minor
     - ``mac_status`` has separate outcome and fault fields (:doc:`interface`,
       mac_status).
     - ``fec_top_tb`` framing, with truncated and overrun bursts.
   * - DR-13
     - At depth 5, half of the rows of the first group start in the word that
       ended the row before. Reading that word again made the burst 704 cycles
       long against 638 for writing (1.811 bytes a cycle).
     - serious
     - The deinterleaver keeps the last word it read and reads only the words
       that differ (specification, Deinterleaver, rule 4). The burst then
       reads in 577 cycles, inside its 638 cycles of writing.
     - ``fec_top_tb`` depth5.
   * - DR-14
     - The first synthesis gave the lane 43,068 logic cells and 0.67 mm² of
       cells after scan replacement, against 20,000 cells and 0.40 mm² in the
       plan. At 54% and the planned 800 µm width the lane core is 1,716 µm
       tall, and the top around four such lanes came out 1.39:1 against about
       2:1 (run r01).
     - serious
     - The lane core is widened to 960 µm (1,433 µm tall) and the top core to
       4,040 µm, which gives a 4,090 × 2,094 µm die, 1.95:1, with a 265 µm
       logic strip. CHIEN_POSITIONS stays 4, and the planned size is replaced by
       the design's own count (:doc:`specification`, Sizing).
     - The floorplan check on the placed designs of run r02 (outline, channels,
       utilizations, pin sides).

Rates of the short shapes
-------------------------

The derived rates come from :doc:`rates`. The measured ones are the FIGURE
lines of the top testbench in ``signoff run signoff/fec_top.toml --only
lock,design,bench,mutants`` at commit 85dd03c. With every codeword running all
four passes, the same runs measure 1.000, 1.730 and 1.295.

==========================================  =======  ============  ==============
Shape, 255-byte codewords                   Derived  Measured      Run
==========================================  =======  ============  ==============
Depth 1, back to back                       1.000    1.000         depth1
Depth 5, back to back                       1.998    1.998         depth5
Depth 32 (8160 bytes) then depth 4 (1020)   1.491    1.491         shortlong
Depth 32, back to back, with trials         2.000    2.000         workload
==========================================  =======  ============  ==============

Release 1.1 change
------------------

Before the patch of the discard counts was written, the change request, its
text in the :doc:`specification` and :doc:`interface`, and the ECO plan were
read by a reviewer who had no part in them and who did not see the patch. The
cases below were worked by hand against the request, the text and release
1.0.2's RTL. Rows of severity none record a case that works, with the reason.
``fec_top_tb`` counts is the patched top testbench's new test, which runs the
count cases and then the reset cases on the patched copy (:doc:`eco`). Since
release 1.2 the test is part of the top testbench itself. The ECO's own checks
named below (``make check-eco1-frozen`` and sign-off of ``fec_top_eco1``)
belong to release 1.1's commit 44ad714.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-15
     - A count steps at the edge at which a read of channel 63 executes. The
       response takes the value of the cycle before that edge, so the read
       returns the old count and the next read the new one.
     - none
     - The interface states the counts as they stand in the cycle before the
       executing edge, as a channel's fields are read.
     - ``fec_top_tb`` counts, reads while the counts step.
   * - DR-16
     - Unframed beats can step a count at every ``clk`` edge, and the read
       executes at an edge anywhere up to 5 ``ring_clk`` cycles after the
       update, about 25 ``clk`` edges. The first text allowed only the count
       before or after one step, so a bench written from it would reject a
       correct design, and it did not say that both fields come from one cycle.
     - serious
     - The interface now gives both counts as they stood together in one
       cycle of that window, which cycle free, and the case is a row of
       Requests that meet. The model accepts any pair that it held in one cycle
       of the window and nothing else.
     - ``fec_top_tb`` counts, at least 8 reads during traffic in which a count
       steps almost every cycle. A model without the window, or with the
       window 10 ``ring_clk`` cycles late, fails it.
   * - DR-17
     - Both counts stepping at one edge. One beat is processed at an edge, and
       the two counts need a first beat and a beat with first = 0, so it
       cannot happen.
     - none
     - The bench asserts at every edge that the two counts never step
       together, and checks a read after both changed.
     - ``fec_top_tb`` counts. A model in which an unframed beat steps both
       counts fails the assertion.
   * - DR-18
     - A core reset in each cycle of a read of channel 63. Before the
       executing edge the command is cancelled, after it the response is done
       or cancelled, and the reset clears both counts and the flag.
     - none
     - Covered by the existing rule for a core reset during a ring command.
     - ``fec_top_tb`` counts, a core reset in each of 73 ``ring_clk`` cycles of
       a read, then a read that must give zero counts.
   * - DR-19
     - A ring reset during a read of channel 63, and a ring reset alone in
       traffic. The counts live in the core domain and keep stepping. A read
       changes nothing, so executed whole or not at all holds either way.
     - none
     - The specification names the core reset as the counts' only clear.
     - ``fec_top_tb`` counts, a ring reset in each cycle of a read and in
       traffic. A model whose ring reset clears the counts fails it.
   * - DR-20
     - Each count wraps from 255 to 0. A host's difference of two reads is
       exact only while fewer than 256 steps fall between them, and unframed
       beats at one a cycle give 256 steps in 2.5 µs.
     - none
     - The width is the request's. The specification states the limit.
     - ``fec_top_tb`` counts, each count taken through the wrap with reads.
   * - DR-21
     - A discarded burst ended by the next first beat (configured channel: the
       flag clears and a slot opens; unconfigured: the count steps again), and
       a one-beat discarded burst, after which a beat with first = 0 is
       unframed.
     - none
     - Follows rules 4, 6 and 7 of the input stage and the Discard counts
       section.
     - ``fec_top_tb`` counts, each sequence. A model that counts the later
       beats of a discarded burst as unframed fails it.
   * - DR-22
     - A core reset in the middle of a discarded burst or of a kept one. The
       reset clears the flag and the open burst, so the tail that still
       arrives after release is unframed and counted.
     - none
     - Rule 7 applies, since no burst is open after the reset.
     - ``fec_top_tb`` counts, a reset of each kind in mid traffic.
   * - DR-23
     - A discarded first beat waits in P while no slot is free. Its lookup and
       its step come at its processing edge, and a read during the wait gives
       the count without it.
     - none
     - The Discard counts section states that neither count changes while a
       beat waits in P.
     - ``fec_top_tb`` counts, a discarded first beat held behind two full
       slots with a read during the wait.
   * - DR-24
     - A ring write configures a channel at the edge at which a first beat of
       that channel is looked up. The row on such a write spoke only of the
       burst's values. A design that decided the count from a later lookup
       than the slot could both decode the burst and count it.
     - minor
     - A row of Requests that meet says that a burst that takes the values
       before the write is discarded and counted, and one that takes them
       after is decoded and not counted. The RTL decides both from one lookup.
     - ``fec_top_tb`` counts, a write that configures a channel with its
       executing edge moved across the lookup of a first beat of that channel,
       one ``clk`` edge a position from 2 edges before to 3 after: 3 bursts
       discarded and counted, 3 decoded and not counted, never both or neither.
       The bench first measures the design's executing edge with a read of 63
       against unframed beats (5 ``clk`` edges after the update edge) and hands
       it to the model, since the specification leaves that edge free in its
       window. A design that counts from the lookup one edge after the one
       that decides the slot fails it.
   * - DR-25
     - A new flop put in a chain next to the nearest register could land
       after the first stage of a synchronizer, which the crossings check
       fails, or at a chain's end, ahead of the lockup latch into a lane.
     - serious
     - The ECO stage never inserts after or before a synchronizer stage, and
       never at a chain's end.
     - Sign-off of ``fec_top_eco1`` (crossings) and the scan shift run on the
       ECO's netlist.
   * - DR-26
     - The scan shift run reads chain lengths from the top's stitching
       report, which the ECO does not rewrite, so it would expect the old
       length on the chain that takes the new flops.
     - minor
     - The ECO stage writes its own chain listing and lengths, which the shift
       run on the ECO reads. All 17 flops go into one chain, as the request
       asks, so that chain is 17 flops longer than the others.
     - Scan shift run on the ECO's netlist, every chain.
   * - DR-27
     - The plan cut each changed register's cone where a net of the patched
       netlist matched a net of the frozen one by name or structure. Only
       register names survive synthesis, and ABC maps the two releases
       differently: a structural match found 1,135 changed register inputs
       where 34 registers change, and a cut at registers alone copied 923
       cells and 729 mm of wire, whose global routing did not converge.
     - serious
     - The cut is found by random simulation of the patched and the routed
       netlists with equal values at every register, macro and port, and
       sign-off's equivalence check proves the result. The cones then need
       139 new cells.
     - Sign-off of ``fec_top_eco1`` (equivalence with the patched netlist, and
       with the patched RTL).
   * - DR-28
     - A new flop joined to a leaf behind a clock gate (the configuration's
       channel entries, the burst queue) is clocked only when that gate
       opens, so its count stops.
     - serious
     - Only leaves and branches reached from ``clk`` through buffers alone are
       used.
     - The ECO stage's report lists each new flop's leaf, and sign-off's
       equivalence check compares clocks by source and edge.
   * - DR-29
     - The tree's leaves are built to the fanout limit of 8, so the leaves
       within reach may have no room, and the plan had no way on. A leaf that
       gains a sink also delays its other sinks.
     - minor
     - Where no ungated leaf within 60 µm has room, the flops get new leaf
       buffers, up to 8 flops each, hung from a net that already drives leaves.
       No existing leaf gains a sink then.
     - Clock-pin slew check and sign-off's clock and port checks on the ECO's
       layout.
   * - DR-30
     - The plan repaired setup only, while the new scan hops and the new
       flops' reset pins are the likeliest hold misses at fast.
     - minor
     - The repair stage measures setup and hold at slow and fast on the ECO's
       endpoints, on the ECO's own extraction, and repairs either.
     - The repair stage's report and sign-off's timing in both modes.
   * - DR-31
     - Sign-off's frozen check counts every removed cell and every added
       clock sink, so the new flops and every swept cell would fail it.
     - minor
     - The ``except`` list is written from the ECO stage's own lists, and a
       check fails when the committed list differs from them.
     - ``make check-eco1-frozen`` and sign-off of ``fec_top_eco1`` (frozen).
   * - DR-32
     - A sweep of cells without a load would also remove fill and antenna
       diodes, which drive nothing by design.
     - minor
     - The sweep removes only cells with an output, and fill is taken out and
       put back whole.
     - Sign-off of ``fec_top_eco1`` (antenna, frozen, DRC).

The first build of the stage (run r18) showed one more fault of the same kind,
which the reviewer's cases did not reach. The sweep also removed the clock
tree's 79 dummy loads and one span buffer, which drive nothing by design, and
the frozen table excepted them with the cells of the old cones, so sign-off
passed. It was found by comparing the clock pins of the two tops in the
clock-pin slew check's listings (6,799 in release 1.0.2, 6,660 in the ECO).
The sweep now leaves every cell that drove nothing before the change, and the
frozen table lists the removed cells again (``runs/r19_release.rst``).

Release 1.2 spare cells
-----------------------

The spare-cell plan (:doc:`specification`, Spare cells) was read before the
flow changed by a reviewer who had no part in it, with the requirements and
release 1.1's routed databases of both levels. The cases were worked on those
databases and on the library's slow tables. The first version of the plan
hung a fix's flops on any ungated clock net with a free slot within D, and on
the nearest reset and scan-enable nets with a free slot, took the wire at
0.19 fF/µm and let any drive-2 gate leave its group, with D = 300 µm. The
plan as it stands is the fixed one. ``make check-spares`` is the spare check
on both routed levels and their GDS (``scripts/check_spares.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-33
     - Most of the lane's flops sit behind its 35 clock gates, and its
       ungated leaves with a free slot lie in the northern half. No such leaf
       comes within 300 µm of 10 of the 21 lane grid points, for example
       (125, 133) µm, and 8 of the 19 top points have none (the strip's east
       end and the gaps beside the buffer memories have no ungated clock net
       at all). A fix's flops would have no clock to join.
     - serious
     - Every group has its own clock gate (``slgcp_1``) on the core clock,
       held open, whose ``GCLK`` clocks the group's flops in the base
       design, so the tree builder balances that branch. A fix keeps the
       gate open or gives ``GATE`` the registers' enable.
     - Spare check (each gate on the tree of ``clk``, each spare flop
       clocked from its own gate), the clock-pin slew check and sign-off's
       clock checks, which include the gates' and flops' clock pins.
   * - DR-34
     - The rule took trunk nets too, and at some points they were the only
       candidates. At lane point (125, 651) the only one arrives 1.19 ns
       before the lane's median ungated flop at slow and 0.53 ns at fast, and
       at top point (1324, 1599) 1.27 and 0.56 ns. A flop there would miss
       hold by far.
     - serious
     - Fixed with DR-33: a fix's flops are clocked from the group's gate,
       which sits on a leaf like any other sink. The plan forbids trunk nets.
     - Spare check (each spare flop clocked from its own group's gate).
   * - DR-35
     - At the top no reset net with a free slot lies within 300 µm of five
       points, and no scan-enable net of three. Near (3017, 1889) every one of
       244 flops has no reset (``RESET_B`` on a tie), so joining a fix's
       register to the core reset would give it a reset that the RTL lacks,
       which sign-off's equivalence check compares.
     - minor
     - Two taps (``buf_2``) in every group carry the core reset and the scan
       enable from the roots of their nets. A fix's flop takes the reset tap,
       or the group's ``tiehi`` when its register has no reset in the RTL.
     - Spare check (each tap on the root net of the core reset and of the
       scan enable).
   * - DR-36
     - The spares stayed placed, not fixed, and the radius and D were checked
       only in the spare stage. Between placement and the tree of release
       1.1's lane, 103 cells that kept their size moved more than 40 µm, one
       ``nand2_1`` 83.7 µm.
     - minor
     - The stage fixes every spare (placement status FIRM). The spare check
       measures the radius and D again on the routed level and fails on any
       spare that is not where the stage put it.
     - Spare check on both routed levels (place against
       ``reports/spares.txt``, radius, reach).
   * - DR-37
     - D did not bound the wire. Routed nets of 250 to 350 µm extract at up
       to 0.233 fF/µm (90th percentile, top), not 0.19, and at that figure
       ``a21oi_2`` driving 300 µm reaches 0.522 ns of transition (limit 0.476)
       and adds 0.353 ns (budget 0.30). The plan's table also took the
       fastest arcs.
     - serious
     - D is derived at 0.233 fF/µm on each driver's slowest arc, at input
       transitions of 0.3 and 0.476 ns. Only ``inv_2``, ``mux2_2``,
       ``and2_2``, ``buf_4`` and the flops may drive a net out of the group,
       and ``inv_2`` sets D = 290 µm (+0.299 ns). The group's radius is 30 µm,
       so the grid keeps 260 µm and its counts.
     - The derivation's table. No fix is made in this release, so no net of
       a fix has been timed.
   * - DR-38
     - Splicing into the nearest chain ignored the clock. At top point
       (458, 1599) the two nearest chain flops are on ``ring_clk``, 7 µm away,
       and a ``clk`` flop spliced there would join a ``ring_clk`` chain.
     - minor
     - A new flop joins only a chain of its own clock, between two of that
       chain's flops.
     - Not testable before a fix. The fix's scan shift run will cover it.
   * - DR-39
     - The gaps at the two ends of the memory row hold only 5 and 12 tie
       cells, and each gets a whole group.
     - minor
     - None. A wrong constant is one of the planned fixes, so the reach
       counts tie cells too, and the two groups cost 76 cells.
     - Spare check (reach over every placed logic cell).

The first builds of the lane with spares (run r20) showed one more fault of
the same kind, which the cases above did not reach. The tree builder balances
a clock gate by the latency of the branch behind it, and a branch that the
timer cannot see is balanced as if it were empty. With ``GCLK`` open the spare
gates' clock pins arrived anywhere from 0.66 to 3.51 ns at slow, and with
``GCLK`` on the spare flops but ``GATE`` tied low every spare gate sat behind a
chain of about 28 delay buffers (``sg13g2_buf_16``) at 3.41 to 3.60 ns, against
0.76 to 1.76 ns for the design's own 35 gates (placement estimate). The gate
is now held open by the group's ``tiehi``, so the timer sees the spare flops as
registers of ``clk``, and the spare check compares their clock arrival with
the design's flops (``clock/latency``).
