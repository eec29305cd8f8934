Interface
=========

The decoder ``fec_top`` has a demodulator input and a MAC output on its north
edge, and the register ring and scan pins on its west edge. The lane partition
``fec_lane`` is placed four times inside it. Cycle rules are in
:doc:`specification`.

Top ports
---------

===============  =====  =====  ========  ==========================================
Port             Dir    Width  Clock     Function
===============  =====  =====  ========  ==========================================
clk              in     1      –         core clock, 102.4 MHz
rst_n            in     1      –         core reset, active low, asynchronous
dmd_valid        in     1      clk       input beat valid
dmd_ready        out    1      clk       input beat accepted
dmd_data         in     40     clk       input beat (layout below)
mac_valid        out    1      clk       output beat valid
mac_ready        in     1      clk       output beat accepted
mac_data         out    32     clk       four information bytes, the first in 7:0
mac_status       out    33     clk       beat and codeword status (layout below)
ring_clk         in     1      –         register ring clock, 20 MHz, asynchronous
ring_rst_n       in     1      –         ring reset, active low, asynchronous
ring_si          in     1      ring_clk  ring serial input
ring_so          out    1      ring_clk  ring serial output
ring_shift       in     1      ring_clk  shift the segment one place
ring_update      in     1      ring_clk  execute the command in the segment
scan_en          in     1      –         scan shift enable
test_mode        in     1      –         test mode: bypasses reset synchronizers
scan_in          in     9      –         scan chain inputs (0 to 7 on clk, 8 on ring_clk)
scan_out         out    9      –         scan chain outputs
===============  =====  =====  ========  ==========================================

The scan ports are stitched in the layout. In the RTL ``scan_out`` is driven low.

dmd_data
~~~~~~~~

=======  ============  ==========================================
Bits     Field         Meaning
=======  ============  ==========================================
7:0      byte0         first byte of the beat
11:8     rel0          reliability of byte0
19:12    byte1         second byte of the beat
23:20    rel1          reliability of byte1
29:24    channel       channel, read on a first beat
30       first         first beat of a burst
31       last          last beat of a burst
32       byte1_valid   byte1 present, read on a last beat only
39:33    tag           burst tag, read on a first beat
=======  ============  ==========================================

mac_status
~~~~~~~~~~

Fields other than last and count are set on a codeword's last beat and are zero
on its other beats. The whole word is zero while ``mac_valid`` is low.

=======  ===============  ===================================================
Bits     Field            Meaning
=======  ===============  ===================================================
0        last             last beat of the codeword
2:1      count            bytes in this beat, less one
3        burst_last       the codeword is the last of its burst
5:4      outcome          0 clean, 1 corrected, 2 failed
7:6      fault            0 none, 1 truncated burst, 2 overrun burst
12:8     corrected        bytes changed by the correction, parity included (0 to 28)
17:13    erasures         erasures of the pass that decoded (0 to 24)
19:18    pass             0 for the first pass, else the trial that decoded
25:20    channel          channel of the burst
32:26    tag              tag of the burst
=======  ===============  ===================================================

Clean means that pass 0 decoded with no byte changed. For a failed codeword,
corrected and erasures are zero and pass gives the last pass run.

Lane ports
----------

===================  =====  =====  ============================================
Port                 Dir    Width  Function
===================  =====  =====  ============================================
clk                  in     1      core clock
rst_n                in     1      core reset from the top's synchronizer
scan_en              in     1      scan shift enable
test_mode            in     1      test mode
scan_in              in     2      scan chain inputs
scan_out             out    2      scan chain outputs (low in the RTL)
dsp_valid            in     1      codeword byte valid
dsp_ready            out    1      codeword byte accepted
dsp_byte             in     8      received byte
dsp_reliability      in     4      its reliability
dsp_first            in     1      byte 0 of a codeword
dsp_last             in     1      byte n−1 of a codeword
dsp_length           in     8      n, read with dsp_first
dsp_t                in     5      T, read with dsp_first
dsp_trials           in     2      trial count, read with dsp_first
col_valid            out    1      output beat valid
col_ready            in     1      output beat accepted
col_data             out    32     four corrected bytes, the first in 7:0
col_count            out    2      bytes in the beat, less one
col_last             out    1      last beat of the codeword
col_status           out    14     status, on the last beat (below)
===================  =====  =====  ============================================

col_status holds outcome in 1:0, corrected in 6:2, erasures in 11:7 and pass in
13:12, with the meanings of ``mac_status``.

Register ring
-------------

The ring node holds a 32-bit segment. At a ``ring_clk`` edge with ``ring_shift``
high the segment shifts one place towards its top bit, taking ``ring_si`` into
bit 0. ``ring_so`` is bit 31. At an edge with ``ring_update`` high and
``ring_shift`` low, an idle node takes the segment as a command. The host shifts
in 32 bits, most significant first, pulses ``ring_update``, waits 8 ``ring_clk``
cycles and then shifts out the response while shifting in its next command.

Command
~~~~~~~

=======  ========  ==================================================
Bits     Field     Meaning
=======  ========  ==================================================
31:30    op        1 write, 2 read, 0 and 3 no operation
29:24    channel   channel
23:16    n         code length
15:11    t         T
10:3     depth     interleaver depth I
2:1      trials    trial count
0        –         ignored
=======  ========  ==================================================

A read uses only op and channel.

Response
~~~~~~~~

The response replaces the segment at most 5 ``ring_clk`` cycles after the
update edge. The node is idle again at most 8 cycles after it, and an update
while it is busy is ignored. An update at the eighth ``ring_clk`` edge after
the update edge or later is taken. A no-operation leaves the segment as it is.

=======  ==========  ================================================
Bits     Field       Meaning
=======  ==========  ================================================
31:30    status      1 done, 2 refused, 3 cancelled
29:24    channel     channel of the command
23:16    n           the channel's n after the command
15:11    t           its T
10:3     depth       its I
2:1      trials      its trial count
0        configured  the channel is configured
=======  ==========  ================================================

A refused write returns the channel as it stands. A read or write of channel
48 or above is refused, except a read of channel 63. A core reset asserted after the update and before
the response replaces the segment may cancel the command, and the response is
then cancelled, or done if the command had completed first. A read or write that arrives while the node sees the core in reset is
answered cancelled within one ``ring_clk`` cycle and never reaches the core.
In a refused command of channel 48 or above and in a cancelled command, the
channel field gives the command's channel and the fields n to configured are
zero. The host must not shift while the node is busy, because the response
load takes precedence over a shift.

A read of channel 63 returns the discard counts
(:doc:`specification`, Discard counts). The status is done, n holds the
discarded-burst count, depth holds the unframed-beat count, and t, trials and
configured are zero. The counts are read as they stand in the cycle before the
``clk`` edge at which the read executes, as a channel's fields are, so a step at
that edge shows in the next read. That edge lies between the update edge and
the response, and which one it is depends on the phase of the two clocks. The
response therefore gives both counts as they stood together in one ``clk``
cycle of that window, which can span about 25 ``clk`` cycles, and a later read
gives a later cycle. A count that steps within the window may be read at any
of its values there. A write of channel 63, and a read or write of channels 48
to 62, are refused as before.

=======  ==========  ==========================
Bits     Field       Read of channel 63
=======  ==========  ==========================
31:30    status      1 (done)
29:24    channel     63
23:16    n           discarded-burst count
15:11    t           0
10:3     depth       unframed-beat count
2:1      trials      0
0        configured  0
=======  ==========  ==========================

Requests that meet
------------------

===================================================  ==============================================
Case                                                 Outcome
===================================================  ==============================================
Ring write to a channel whose burst is looked up     The burst takes the values before or after
                                                     the write, whole; which one is free
Receive write and readout fetch in the lane memory   The write goes first and the fetch waits
Two lanes with a beat ready                          The lane of the next codeword in order goes
                                                     first and the other waits
Core reset during a ring command                     Cancelled, or done if the command had
                                                     completed first, and the configuration at
                                                     reset values
Ring reset during a ring command                     Executed whole or not at all, and the
                                                     response is lost
First beat of a burst while a burst is open          The open burst ends with the fault of its
                                                     byte count (Input stage, rule 6), and the
                                                     new one starts at that beat
Read of channel 63 while the counts step             Both counts as they stood in one cycle
                                                     between the update edge and the response;
                                                     which cycle is free
First beat looked up as a ring write configures      A burst that takes the values before the write
its channel                                          is discarded and counted, one that takes them
                                                     after is decoded and not counted
Core reset during a read of channel 63               Cancelled, or done with the counts as they
                                                     stood, and both counts cleared
===================================================  ==============================================
