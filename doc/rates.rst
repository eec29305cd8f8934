Sustained input rates
=====================

The input stage takes two bytes a cycle for as long as the burst buffer has a
free slot. One burst is written into a slot while the burst before it is read
out of the other, so back-to-back bursts of one shape settle at

   rate = B / max(W, R)

where B = I·n is the burst length in bytes, W = ceil(B/2) is the number of
cycles it takes to write, and R is the number of cycles it takes to read. When
W is the larger term the input runs at its full two bytes a cycle. For an odd B
the last beat carries one byte, so a write-bound rate is 2B/(B+1), for example
1.997 at depth 3.

Every figure on this page is derived by stepping the rules of the
:doc:`specification` (Input stage, Deinterleaver, Dispatch and Lane) cycle by
cycle, with 255-byte codewords that decode in pass 0 and a MAC that is always
ready. The top testbench measures depth 1, depth 5 and the short-behind-long
mix: 1.000, 1.998 and 1.491 bytes a cycle in sign-off's bench of release 1.2
(runs r21 and r22), and :doc:`design_review` lists them against these figures.

Read time of a burst
--------------------

A burst is read in groups of four codewords, one row per byte position, and
each row hands one byte to each lane of its group. With the last word kept
(Deinterleaver, rule 4), a row costs one cycle unless it needs two words that
both differ from the kept one. The table gives the cost of the 255 rows of one
group.

=========================================  ======================  ======
Group                                      Rows that read 2 words  Cycles
=========================================  ======================  ======
Four codewords, I a multiple of 4          none                    255
Four codewords, I = 5                      1 in 4                  319
Four codewords, I = 2 mod 4, I ≥ 6         1 in 2                  382
Four codewords, I odd, I ≥ 7               3 in 4                  446
Last group of one or two codewords         none                    255
Last group of three codewords, I = 3       none                    255
Last group of three codewords, I ≥ 7       1 in 2                  383
=========================================  ======================  ======

The lanes add a second limit. A lane takes one byte a cycle, and it takes none
in the three cycles between a codeword's last byte and the start of its
decoding (Lane, rules 1 and 2). A group whose four lanes go straight on from
the group before therefore costs at least n + 3 = 258 cycles. The first group
of a burst usually finds its lanes idle and takes 255. Rows of one
cycle cannot hide the gap, so the one-codeword last group of depth 5 or 9 pays
all three cycles. Between groups of two-word rows the gap is mostly lost under
the extra read cycles.

One shape back to back
----------------------

=====  ======  =====  =====  =====  ==================================
I      B       W      R      Rate   Bound
=====  ======  =====  =====  =====  ==================================
1      255     128    255    1.000  read, one lane at a time
2      510     255    255    2.000  read and write, with no margin
3      765     383    255    1.997  write
4      1020    510    255    2.000  write
5      1275    638    577    1.998  write
6      1530    765    640    2.000  write
7      1785    893    830    1.999  write
8      2040    1020   513    2.000  write
9      2295    1148   1150   1.996  read, by two cycles
=====  ======  =====  =====  =====  ==================================

Depth 1 is the only shape that falls well short. Its single codeword feeds one
lane at one byte a cycle, and the next burst cannot be read before this one is
finished, so the input is held off for half of the time. Depth 2 reaches two
bytes a cycle with no cycle to spare, and any stall of its two lanes shows
directly at ``dmd_ready``.

For depths of 8 and more, with q = floor(I/4) full groups, the read time
follows from the group costs above.

=======  ===============  ===============  ======================================
I mod 4  R                W                Rate
=======  ===============  ===============  ======================================
0        258·q − 3        510·q            2.000
1        446·q + 258      510·q + 128      1.996 at I = 9, write-bound from I = 13
2        383·q + 257      510·q + 255      2.000
3        446·q + 384      510·q + 383      write-bound
=======  ===============  ===============  ======================================

Reading at a multiple of four runs at 4n/(n + 3), about 3.95 bytes a cycle,
which leaves the deepest bursts read in half their writing time. At depth 32
the burst of 8160 bytes is read in 2061 cycles against 4080 for writing.

Worked example at depth 5
-------------------------

Group 0 holds codewords 0 to 3, so row j covers burst bytes 5j to 5j + 3.
Group 1 holds codeword 4 alone and row j is byte 5j + 4. Words are four bytes
long, so byte A sits in word floor(A/4).

=====  =====  =======  =====  ==========  ==========  ======
Group  Row    Bytes    Words  Kept word   Words read  Cycles
=====  =====  =======  =====  ==========  ==========  ======
0      0      0–3      0      none        0           1
0      1      5–8      1, 2   0           1, 2        2
0      2      10–13    2, 3   2           3           1
0      3      15–18    3, 4   3           4           1
0      4      20–23    5      4           5           1
0      5      25–28    6, 7   5           6, 7        2
1      0      4        1      318         1           1
1      1      9        2      1           2           1
=====  =====  =======  =====  ==========  ==========  ======

The pattern 1, 2, 1, 1 repeats every four rows, so group 0 takes 319 cycles for
its 255 rows. Group 1 costs one cycle a row. Its codeword goes to the lane that
has just taken codeword 0, which loses three cycles at the start, so the burst
reads in 319 + 255 + 3 = 577 cycles. Writing the 1275 bytes takes 638 cycles,
and the input keeps its two bytes a cycle (1.998).

Without the kept word, rows 2 and 3 of every four would read their first word
a second time. Group 0 would then take 446 cycles and the burst 704, against
638 for writing, which gives 1.811 bytes a cycle.

Short burst behind a long one
-----------------------------

Here 8160-byte bursts (I = 32, T = 16) alternate with 1020-byte bursts
(I = 4, T = 8). Cycles are counted from the first beat of a long burst.

=============  ======================================================
Cycles         What happens
=============  ======================================================
0 to 4079      The long burst is written into slot 0.
4080 to 4589   The short burst is written into slot 1. The long burst
               is read from cycle 4080 to cycle 6158.
4590 to 6158   The input waits. Slot 0 is still being read, and slot 1
               holds the short burst, which is read only after the long
               one.
6159           The next long burst starts in slot 0. The short burst is
               read in the next 284 cycles, while it is being written.
               Its rows wait for credit: each lane still holds the long
               burst's last codeword, which decodes only once the
               codeword two before it has left the MAC port (Lane,
               rules 1 and 2). Its slot is freed 284 cycles after the
               long burst's in every period.
=============  ======================================================

Reading the long burst takes 2061 cycles by the deinterleaver's rules alone,
but the lanes' readout fetches wait for receive writes (Lane rule 4), which
stretches the read to R_L = 2079 cycles. The pattern repeats every
W_L + R_L = 4080 + 2079 = 6159 cycles and carries 9180 bytes, so the input runs
at 1.491 bytes a cycle. In general, a short burst
of no more than R_L cycles of writing behind a long one gives
(B_L + B_S) / (W_L + R_L).

Trials
------

The rates above assume that every codeword decodes in pass 0. A codeword that
runs all four passes holds its lane for 4·104 = 416 cycles instead of about
258. At depth 32 a burst where every codeword does so is read in 3009 cycles,
still inside its 4080 cycles of writing, so the throughput run keeps two bytes
a cycle. Shapes that give one lane two codewords of the same burst lose more.
With all four passes everywhere, depth 5 drops to 1.730 and the mix to 1.295,
while depth 1 stays at 1.000.
