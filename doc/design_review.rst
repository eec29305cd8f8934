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
