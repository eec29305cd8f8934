Upstream burst decoder specification
====================================

The decoder is the forward-error-correction stage of the upstream receiver. It
stores each burst from the demodulator array, reads it back in deinterleaved
order, decodes its Reed-Solomon codewords in four identical lanes, and hands the
corrected information bytes to the MAC in arrival order with a status word for
every codeword. A codeword that the first pass cannot decode is tried again with
a quarter, a half and then three quarters of its parity count erased, taking the
least reliable bytes.

This document gives the behaviour at the ports cycle by cycle. The reference
model (``model/``) is written from it and keeps the timing of the original
2048x64 burst buffer. The RTL must match the model beat for beat on every
``mac_`` output and every ``dmd_ready`` cycle. Ports, register fields and the
ring protocol are tabulated in :doc:`interface`.

Code
----

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Field                  GF(256), polynomial x^8+x^4+x^3+x^2+1 (0x11D), α = 0x02
Generator roots        α^0 to α^(2T−1)
T                      1 to 16
Code length n          2T+1 to 255, k = n − 2T information bytes
Byte order             byte 0 of a codeword is the coefficient of x^(n−1);
                       parity comes last
Interleaver depth I    1 to 255, with I·n ≤ 8192; byte j of codeword c is burst
                       byte j·I + c
Reliability            4 bits, 0 is the least reliable; between equal values
                       the earlier byte of the codeword is less reliable
=====================  ==========================================================

Byte j of a codeword has the locator X = α^(n−1−j). The syndromes are
S_i = r(α^i) for i = 0 to 2T−1.

Passes and trials
~~~~~~~~~~~~~~~~~

Pass 0 erases nothing. Trial t (1 to 3) erases the ρ_t = floor(t·2T/4) least
reliable bytes of the codeword. A trial is skipped when ρ_t is 0 or 1, or equals
the ρ of the pass run before it, because it cannot succeed where that pass
failed. The channel's trial count limits t. Passes run in order and stop at the
first success.

For T = 1 only pass 0 runs. For T = 2 the passes are ρ = 0, 2 and 3. For T = 16
they are ρ = 0, 8, 16 and 24.

A pass with ρ erasures succeeds when the errata locator Λ and the length
register L of the Berlekamp-Massey algorithm (L counts the erasures) satisfy all
of the following:

* deg Λ = L,
* Λ has L distinct roots among the n locators of the codeword,
* 2L − ρ ≤ 2T.

This is the condition that a codeword lies within 2e + ρ ≤ 2T of the received
word, e being the errors outside the erased bytes. The check deg Λ = L is needed.
Without it, n = 40, T = 2 with errors of 0xD7 at byte 12, 0x20 at byte 14 and
0x5F at byte 30 ends with L = 2 but Λ = 1 + 0x27·x, whose single root at byte 6
would be "corrected" into a word that is still not a codeword.

The error values follow from Forney's formula with Ω = S·Λ mod x^(2T):
e = X · Ω(X^−1) / Λ'(X^−1). A successful pass adds e to every byte whose locator
is a root. A codeword that fails every pass it is allowed leaves with its
received bytes and the failed outcome. Every codeword that is reported as
corrected has all-zero syndromes after correction.

Sizing
~~~~~~

``CHIEN_POSITIONS`` (P) in ``fec_lane`` sets how many positions the Chien search
tests per cycle. The largest trial count TRIALS_MAX is the largest t for which
t + 1 passes at n = 255, T = 16 fit in 95% of the 510 cycles that a lane has per
codeword:

====  ======================  ==========
P     pass length at n = 255  TRIALS_MAX
====  ======================  ==========
2     168                     1
3     125                     2
4     104                     3
5–8   91 to 72                3
====  ======================  ==========

This design uses P = 4, so TRIALS_MAX = 3 and every trial is available.

The planned size of the requirements was 20,000 cells a lane, 12,000 at the
top and about 92,000 placed cells in all. The design's own count replaces it.
The key equation is inversionless and solves errors and erasures at once,
which takes 122 GF(256) multipliers of about 143 cells each (about 21,700
cells) in every lane. P stays at 4, the smallest value that keeps three
trials, so nothing else can be given up for size.

=====================================  ============  ===========
Size                                   Planned       Design
=====================================  ============  ===========
Lane, logic cells after synthesis      20,000        43,068
Top, own logic cells after synthesis   12,000        14,314
Placed cells, four lanes and top       about 92,000  224,151
=====================================  ============  ===========

The design's figures come from the synthesis of the frozen RTL and from the
routed layouts of runs r03 and r10. The locked limits keep their own cell
bars (40,000 a lane, 24,000 at the top), which the run measures separately.

Timing conventions
------------------

Every port of the core domain is synchronous to the rising edge of ``clk``. We
number the edges, and call the interval after edge t cycle t. Registered outputs
change just after an edge, so a signal "in cycle t" is its value after edge t. A
valid/ready transfer takes place at edge t+1 when valid and ready are both high
in cycle t. All rules below are stated in these terms, and the model applies
them in the order given within each edge.

Input stage
-----------

The input stage has one port register P for a ``dmd_`` beat.

1. A beat transferred at edge e is in P in cycle e.
2. A beat in P in cycle e is processed at edge e+1, except a beat with first = 1
   (whatever its channel) when no slot is free in cycle e. Such a beat stays in P until a slot is free.
   A slot is free when it is neither being written nor holding a burst that has
   not been completely read.
3. ``dmd_ready`` in cycle t is high when the core is out of reset and either P is
   empty in cycle t or the beat in P is processed at edge t+1.
4. A beat with first = 1 starts a burst. Its channel's configuration is looked
   up as it stands in the cycle before the beat's processing edge. A channel of 48 or above, or an unconfigured one,
   makes the burst a discarded burst: it takes no slot, gives no output, and all
   its beats up to its end are dropped. Otherwise the burst takes the
   lower-numbered free slot and latches n, T, I, the trial count, the channel and
   the tag.
5. Every beat carries bytes 0 and 1 of ``dmd_data``, except that byte 1 of a last
   beat is taken only when byte1_valid is set. The burst's bytes are counted from
   0. Byte b is stored when b < I·n and dropped otherwise.
6. A burst ends at the processing edge of its last beat, or of the first beat of
   the next burst (the new burst starts at that same edge). At its end its
   received length is the smaller of its byte count and I·n, and its fault is
   truncated when the byte count is below I·n, overrun when it is above, and
   none otherwise. A burst of a known channel then waits to be read.
7. A beat with first = 0 while no burst is open is unframed and dropped.
8. A stored byte b goes to word floor(b/4) of the slot, at 12 bits a byte
   (byte in the low 8, reliability in the high 4). A word is written at the
   processing edge of the beat that carries its offset-3 byte, or of the burst's
   last stored byte. When the next burst's first beat ends a burst, the burst's
   partial last word is written at that beat's processing edge.

Burst buffer
------------

Each slot is 2048 words of 48 bits, held in two 1024x64 macros selected by
address bit 10 (slot 0 in ``u_bank0`` and ``u_bank1``, slot 1 in ``u_bank2`` and
``u_bank3``). Bits 63:48 are never written. The buffer makes one access per slot
per cycle, and read data are available one cycle after the address, as in the
original 2048x64 buffer.

Deinterleaver
-------------

1. Bursts are read one at a time in the order in which they ended. The first row
   of a burst can issue at the earliest at the edge after the burst ended, and
   after the last row of the burst before it has finished.
2. A global codeword count G, cleared by the core reset, numbers the codewords
   across bursts. Codeword c of a burst that starts at G0 goes to lane
   (G0 + c) mod 4, and the next burst starts at G0 + I.
3. Codewords are taken in groups of four, 4g to min(4g+3, I−1), m of them. Row j
   of group g holds burst bytes A = j·I + 4g + i for i = 0 to m−1, one byte for
   each lane of the group. It needs word floor(A/4) of its first byte and, if
   different, that of its last byte.
4. The deinterleaver keeps the last word it read. A row reads only those of its
   words that differ from the kept word, first word first, and the kept word is
   then the row's last word. The kept word is forgotten when the first row of a
   burst issues. A row costs k = max(1, reads) cycles.
5. Rows issue in order, row j = 0 to n−1 of group 0, then of group 1 and so on.
   A row issues at edge r when every lane of the row has credit in cycle r−1,
   and it occupies edges r to r+k−1, at which its reads are made. The next row
   issues at edge r+k at the earliest.
6. The slot is free in cycle r+k−1 of the burst's last row.
7. The bytes of a row enter the dispatch queues of their lanes at edge r+k+1.
   Bytes at A ≥ the received length enter as byte 0 with reliability 0.

With every lane ready, an aligned group row costs one cycle, so a burst of depth
a multiple of four is read at four bytes a cycle. :doc:`rates` gives the rate of
every burst shape.

Dispatch
--------

1. Each lane has a dispatch queue of four entries. An entry holds the byte, its
   reliability, first (row 0), last (row n−1) and, with first, the codeword's n,
   T and trial count.
2. A lane's credit count in cycle t is the number of its queue entries plus the
   bytes of rows issued but not yet entered. A lane has credit in cycle t when
   that count is below 4. An issue at edge r adds one at edge r, and a ``dsp_``
   transfer at edge t removes one at edge t.
3. A byte that enters at edge p is in the queue in cycle p. ``dsp_valid`` is high
   while the queue holds an entry, and the ``dsp_`` fields give the oldest entry,
   or zero when the queue is empty.

Lane
----

Each lane handles its codewords strictly in order. Each codeword arrives as
exactly n bytes, ``dsp_first`` on byte 0 and ``dsp_last`` on byte n−1, which the
deinterleaver guarantees. Codeword c of a lane has its
last byte transferred at edge L_c, starts decoding at edge S_c, finishes at F_c
and has its last output beat transferred at edge O_c. Terms that refer to a
codeword before the first after reset are left out of each maximum.

1. ``dsp_ready`` in cycle t is high when the lane is out of reset and either a
   codeword has been partly received, or the lane holds fewer than four
   codewords and none that has been completely received without starting to
   decode. A codeword is held from its first byte's transfer until edge O_c.
   The lane is out of reset in cycle t when its ``rst_n`` was already high
   before edge t, so ``dsp_ready`` stays low in the first cycle in which
   ``rst_n`` is high. ``rst_n`` asserts asynchronously.
2. Decoding starts at S_c = max(L_c + 3, F_(c−1), O_(c−2)).
3. Each pass takes D = 2T + ceil(n/P) + 8 cycles. With N passes run,
   F_c = S_c + N·D.
4. Readout starts at R_c = max(F_c, O_(c−1)). The codeword leaves as
   B = ceil(k/4) beats. Beat i is fetched at the first edge f_i > max(R_c,
   f_(i−1)) at which the lane memory takes no receive write and fewer than
   four of the lane's beats are outstanding in the cycle before. A beat is
   outstanding from its fetch until its transfer.
5. A receive write happens at the edge after the transfer of a byte at offset 3
   of its word (byte index j with j mod 4 = 3), or of a codeword's last byte.
6. Beat i enters the lane's output queue at edge f_i + 2. ``col_valid`` is high
   while that queue holds a beat, and the ``col_`` fields give the oldest one.
7. A beat carries corrected information bytes 4i to 4i+3, the first in bits 7:0;
   bytes at k and above read as zero. ``col_count`` is the number of bytes less
   one, ``col_last`` marks beat B−1, and ``col_status`` is set on that beat only.
   All ``col_`` fields are zero while ``col_valid`` is low.

For n = 255 and T = 16 with every trial run, a codeword meeting an idle lane and
a ready output takes 3 + 4·104 + 59 = 478 cycles from its last byte to its last
beat, against the 720 allowed.

Collect
-------

1. A count Gout, cleared by the core reset, gives the next codeword to leave; it
   comes from lane Gout mod 4.
2. The collector has an output queue Q of two beats. ``col_ready`` to lane x is
   high in cycle t when x = Gout mod 4 and Q holds at most one beat in cycle t.
   It is low to every other lane.
3. A beat transferred from a lane at edge t is in Q in cycle t. Gout steps at the
   edge at which a codeword's last beat is transferred.
4. ``mac_valid`` is high while Q holds a beat, and ``mac_data`` and
   ``mac_status`` give the oldest beat, or zero when Q is empty. A ``mac_``
   transfer at edge t removes that beat at edge t.
5. ``mac_status`` takes the lane's status on a last beat and adds the burst's
   channel, tag and fault, and whether the codeword is the burst's last.
6. The collector keeps the channel, tag, fault and depth of each burst from the
   edge at which its first row issues until its last codeword has left the MAC port. It
   holds 32 bursts, and a burst's first row waits while 32 are held. The lanes
   and queues hold at most 25 bursts' codewords, so this never binds.

Configuration
-------------

The configuration holds, for each of the 48 channels, n, T, I, the trial count
and a configured flag, all cleared by the core reset. It is written and read
over the register ring (:doc:`interface`). A write whose values are illegal is
refused and leaves the channel as it was. A write is illegal when T is 0 or over
16, n is below 2T+1, I is 0, I·n is over 8192, the trial count is over
TRIALS_MAX, or the channel is 48 or above. A legal write sets the configured
flag. A write takes effect at one ``clk`` edge, so a burst looked up at that
edge or before sees the old values, and one looked up after it the new ones.
Which ``clk`` edge that is depends on the phase of the two clocks and is not
defined.

Discard counts
--------------

The input stage counts the traffic that it drops, so that the host can see
it. The counts came with release 1.1's change request, since the host had no
way to tell a discarded burst or an unframed beat from an idle input. Release
1.1 added them to the routed layout by an ECO, and from release 1.2 on they are
part of the RTL. Each is 8 bits wide, cleared by the core reset and counts
modulo 256, so the host takes the difference between two reads. They are read
over the register ring as channel 63 (:doc:`interface`).

=================  ===========================================================
Count              Steps by one at
=================  ===========================================================
Discarded bursts   the processing edge of the first beat of a discarded burst
                   (input stage, rule 4)
Unframed beats     the processing edge of an unframed beat (input stage,
                   rule 7)
=================  ===========================================================

A discarded burst is open from the processing edge of its first beat to its
end (input stage, rule 6), as a burst that takes a slot is, so its later beats
are dropped without being unframed. A first beat with last = 1 opens and ends
its burst at one edge. Only one beat is processed at an edge, so the two counts
never step at the same edge. Neither count changes while a beat waits in P.
The difference of two reads is exact only while fewer than 256 steps fall
between them. Unframed beats can arrive at one a cycle, which gives 256 steps
in 2.5 µs.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each asserts
asynchronously and is released through a two-flop synchronizer in its own
domain, so the core leaves reset at the second ``clk`` edge after ``rst_n``
rises. If edge E is the first ``clk`` edge after ``rst_n`` rises, the core
leaves reset at edge E+1, ``dmd_ready`` is high from cycle E+1 (the port
register being empty) and the first beat can transfer at edge E+2. The ring
node likewise leaves reset at the second ``ring_clk`` edge after ``ring_rst_n``
rises and takes a shift or an update first at the edge after that. The lanes'
``rst_n`` is the top's synchronized core reset. ``test_mode`` bypasses both
synchronizers. With ``test_mode`` high each domain leaves reset as its reset
pin rises.

A core reset alone empties the buffer, the dispatch queues, the lanes and the
output, clears G and Gout, returns every channel to unconfigured, and cancels a
pending ring command, which the ring then reads back as cancelled. A ring reset
alone clears the shift segment and the handshake, and leaves traffic and
configuration alone. A command that a ring reset interrupts is executed whole or
not at all. No port accepts a transfer while the logic behind it is in reset.

The ring command crosses to ``clk`` on a four-phase handshake. The request and
the acknowledge both return to zero, the held command is never cleared while a
request is outstanding, and each side of the handshake is held in reset by its
own reset (asynchronously) and by the other domain's reset, which it receives as
data through a synchronizer and applies synchronously. After a reset the ``clk``
side acts on a request only once it has seen the request low, so a request left
high across a core reset is never executed twice.

========================  ==========================================
Reset                     Minimum assertion
========================  ==========================================
``rst_n``                 4 ``ring_clk`` periods and 4 ``clk`` periods
``ring_rst_n``            4 ``ring_clk`` periods and 4 ``clk`` periods
========================  ==========================================

Both clocks must run during a reset. The length lets the other domain see the
reset through its synchronizer and clear its half of the handshake. Outside a
reset ``ring_clk`` may stop, and the ring's times count its edges.

Sustained rates
---------------

The buffer takes two bytes a cycle while a slot is free for the next burst.
Reading runs at up to four bytes a cycle for a depth that is a multiple of four,
so back-to-back bursts of one shape with such a depth are taken at two bytes a
cycle. The rate of every shape is derived in :doc:`rates`. With 255-byte
codewords every depth runs at two bytes a cycle except depth 1 (1.000) and
depth 9 (1.996), and a 1020-byte burst behind an 8160-byte one gives 1.491. The
top testbench measures depth 1, depth 5 and that mix, and :doc:`design_review`
lists the figures.

Spare cells
-----------

Both levels carry groups of unused cells in their base layers, so that a
functional fix after tapeout can be made by a metal-only change. The fixes
that we expect are small: a cone of a few counters or compares like release
1.1's discard counts (adders, compares and a few registers), a missed enable
(an AND or a mux in front of a register), a wrong constant, an inverted or
swapped select. A fix of about 20 gates and 4 flops must find its cells in one
group, within reach of the logic that it changes.

Group
~~~~~

Every group holds the same 27 spare cells and the tie cells that hold their
inputs.

===================  =====  ===================================================
Cell                 Count  Use in a fix
===================  =====  ===================================================
``sdfrbpq_2``        4      registers, the design's scan flop with reset
``nand2_2``          3      enables, decodes
``nor2_2``           2      enables, decodes
``inv_2``            3      inversions, and the driver of a long output net
``a21oi_2``          2      enable and select logic
``o21ai_1``          2      enable and select logic
``xor2_1``           2      adders and compares
``xnor2_1``          2      adders and compares
``mux2_2``           2      missed enables (hold path), swapped selects
``and2_2``           1      gating
``buf_4``            1      the driver of a long output net
``slgcp_1``          1      the group's clock gate
``buf_2``            2      taps of the core reset and of the scan enable
``tielo``            10     input ties, fanout 7 at most, free slots as constants
``tiehi``            1      the clock gate's enable, free slots as constants
===================  =====  ===================================================

In the base design every input of a gate or flop is tied low and every output
is open, except for the clocks and the taps described under Flops in a fix. A
spare flop is clocked but held in reset, so it has a known state in simulation
and its output never switches. Its clock pin does switch, and the power
figures include it. The tie cells of the flops are separate from those of the
gates. Every cell of a group carries the name prefix ``spare_`` and the
group's number (``spare_07_nand2_2_1``), so that scripts find the spares by
name.

Reach
~~~~~

The reach D is the longest distance (Manhattan) from a placed logic cell to the
farthest cell of its nearest group. A spare that drives a net out of its group
must reach any such cell without a repair buffer, since a metal-only change
cannot add one. We allow each net that leaves a group 0.30 ns over the same
driver at a light load, at the slow corner (1.08 V, 125 C), and keep its
transition below 0.476 ns, 80% of the tightest input limit in the design (the
memories' 0.595 ns, with the flow's repair margin). A fix that enters and
leaves its group then pays at most 0.6 ns of wire, about two gate levels or 6%
of the 9.766 ns period.

The wire is taken at 0.233 fF/µm, the 90th percentile of sign-off's extraction
of the top's routed nets 250 to 350 µm long in release 1.1, as measured for
this plan's review (their median is 0.191 fF/µm, and the fit of
``flow/layer_rc.tcl`` gives 0.158 and 0.220 fF/µm on Metal2 and Metal3). A net
of 290 µm with one sink pin of 5 fF is then a load of 72.6 fF. The library's
slow tables give, on each driver's slowest arc, with an input transition of
0.3 ns and of 0.476 ns (the most that a net from another group may bring):

==============  =====================  =====================  ================
Driver          Delay, 5 fF            Delay, 72.6 fF         Transition there
==============  =====================  =====================  ================
``inv_2``       0.093 / 0.112 ns       0.338 / 0.411 ns       0.32 ns
``mux2_2``      0.307 / 0.358 ns       0.494 / 0.551 ns       0.25 ns
``and2_2``      0.260 / 0.308 ns       0.432 / 0.484 ns       0.25 ns
``buf_4``       0.247 / 0.300 ns       0.338 / 0.396 ns       0.15 ns
``sdfrbpq_2``   0.323 ns from ``CLK``  0.503 ns               0.26 ns
``nand2_2``     0.128 ns               0.443 ns (at 0.3 ns)   0.38 ns
``a21oi_2``     0.164 ns               0.506 ns (at 0.3 ns)   0.48 ns
==============  =====================  =====================  ================

``inv_2`` adds 0.299 ns at the worse input, which sets D = 290 µm. The other
four leaving drivers add 0.19 ns or less. A net that leaves the group is
therefore driven by ``inv_2``, ``mux2_2``, ``and2_2``, ``buf_4`` or a flop.
The two-stage NAND, NOR and AOI gates (``nand2_2`` already adds 0.315 ns) and
the drive-1 gates feed cells of their own group, or leave it through an
``inv_2`` or the ``buf_4``. At 290 µm the wire's resistance (about 130 Ω) adds
under 5 ps.

A fix that taps a net of the base design adds wire to a base driver, which a
metal-only change cannot resize. D does not cover that load. A tap is timed
like any other change of the fix, and where a weak driver cannot carry it, the
fix takes the signal at a point nearer the group (a sink's input or the
driver's register) instead.

Grid
~~~~

The groups are placed after global placement on a grid over each level's logic
area, which is the core less every macro's keep-out (its halo of 20 µm). The
area is cut into rectangles at the keep-outs' edges, and each rectangle that is
at least 20 µm wide and high gets its own grid. With the group's cells within
30 µm of its grid point, a grid point must lie within 260 µm of every point of
its grid cell, so half the cell's width plus half its height is at most 260 µm.
Each rectangle takes the fewest points that meet this, and of two equal counts
the one with the shorter worst case.

==========  ==========================================  ======  ============
Level       Rectangle                                   Grid    Groups
==========  ==========================================  ======  ============
fec_lane    below the memory, 960 x 1294 µm             4 x 5   20
fec_lane    beside the memory, 344 x 139 µm             1 x 1   1
fec_top     logic strip, 4040 x 225 µm                  14 x 1  14
fec_top     five gaps beside the buffer memories        1 x 1   5
==========  ==========================================  ======  ============

That gives 21 groups (567 spares and 231 tie cells) in the lane, about 1.6% of
its 50,400 placed cells, and 19 groups (513 spares and 209 tie cells) at the
top, 3.1% of its 23,400. The top needs more for its size because its logic
lies along a strip 18 times as long as it is high. The two gaps at the ends of
the memory row hold few cells (mostly tie cells of the memories' inputs), but
a wrong constant is one of the planned fixes, so the reach counts them too. No
group lies under a keep-out or in a channel between lanes, and the four lanes
are one hardened block, so they hold the same spares. In all the block holds
4 x 798 + 722 = 3,914 cells of spare groups.

Flops in a fix
~~~~~~~~~~~~~~

The clock tree's cells have a fanout limit of 8, and a flop behind a clock
gate is clocked only while that gate is open. A fix's flops therefore take
their clock from the group's own clock gate, which is wired in the base
design. Its ``CLK`` is on the core clock ``clk``, its ``GCLK`` drives the
``CLK`` pins of the group's 4 flops, its ``GATE`` is on the group's ``tiehi``
and its ``SCE`` is tied low, so the gate is open. The tree builder builds and
balances that branch like every gated branch of the design, so the spare
flops' clock pins sit at the latency of the design's flops. The gate is held
open because the tree builder balances a closed gate as if it had no sinks:
with ``GATE`` tied low the first build delayed every spare gate by a chain of
delay buffers to about 3.5 ns at slow, against 0.8 to 1.8 ns for the design's
own gates. In a fix ``GATE`` keeps its ``tiehi``, or takes the enable of the
registers that the fix replaces. A fix never hangs a flop on a trunk net of the
tree, which arrives up to 1.3 ns before the leaves at slow.

The two ``buf_2`` taps carry the core reset and the scan enable into every
group. Their inputs join the nets that drive the design's ``RESET_B`` and
``SCE`` pins (at the root, before the repair buffers), and their outputs are
open. In a fix a flop's ``RESET_B`` takes the reset tap, or the group's
``tiehi`` when the register has no reset in the RTL, and its ``SCE`` takes the
scan-enable tap. Each new flop is spliced into the nearest chain of the core
clock between two chain flops (the earlier flop's ``Q`` to its ``SCD``, its
``Q`` to the later flop's ``SCD``). A chain of ``ring_clk`` never takes one.
The scan shift check then takes the chain's new length from the fix's chain
listing. In the base design the spare flops' clock pins are on their group's
gated branch and nothing else of theirs is on a clock, reset or scan-enable
net. None is in a chain.

Flow
~~~~

The spare stage (``flow/spares.tcl``) runs after the chains are stitched, so
that stitching never sees the spare flops. It places each group's cells as one
block on legal sites at the group's grid point and fixes them there, then
legalizes the logic around them, and fails if a cell lies more than 30 µm from
its point or a logic cell more than D from its nearest group. The later stages
move logic cells, so the spare check measures D again on the routed level. It
also times the tree there and wants every spare flop's clock to arrive within
the spread of the design's flops on ``clk``, widened by the SDC's hold
uncertainty of 0.05 ns.

The combinational spares, the tie cells and the tie nets are marked
``dont_touch``, so that no repair stage resizes, buffers or removes them. The
flops, the clock gate, its branch and the taps are left free, since the tree
builder and the repair of the reset and scan-enable nets reconnect their pins
(and the tree builder stops on a ``dont_touch`` flop). The stage writes the
list of spares with their group, cell and place to ``reports/spares.txt``.
