Runs
====

Every run that decided something, newest last. Timing is setup at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty. Up to r02 the
clocks are ideal, so hold is not judged there. Overflow is from the
global route that the placement stage runs as an estimate. Area is the
standard-cell area of the level's own cells after placement.

=====  ======  ====================  ==========  ========  ======  ========  =====  ============
Run    Level   Stage reached         WNS (ns)    TNS (ns)  Hold    Overflow  DRC    Area (um2)
=====  ======  ====================  ==========  ========  ======  ========  =====  ============
r01    lane    detailed placement    +0.760      0         –       0         –      702,733
r01    top     detailed placement    +0.392      0         –       0         –      346,563
r02    lane    detailed placement    +0.908      0         –       0         –      702,733
r02    top     detailed placement    +0.356      0         –       0         –      346,563
r03    lane    GDS, sign-off PASS    +0.353      0         +0.048  0         0      770,196
r04    top     GDS, sign-off run     −0.537      −14.01    +0.007  0         0      424,602
r05    top     ECO placed, no route  –           –         –       –         –      –
r06    top     GDS, timing checks    −0.062      −0.062    −0.003  0         –      –
r07    top     GDS, sign-off pass    +0.262      0         +0.009  0         0      443,191
r08    top     GDS, timing checks    −0.331      −0.520    +0.059  0         –      –
r09    lane    clean run, PASS       +0.353      0         +0.048  0         0      770,196
r09    top     clean run, PASS       +0.262      0         +0.009  0         0      443,191
r10    top     GDS, sign-off pass    +0.198      0         +0.054  0         0      443,218
r11    lane    clean run, PASS       +0.215      0         +0.063  0         0      769,799
r11    top     clean run, gatesim    +0.451      0         +0.056  0         0      430,784
r12    lane    fresh clone, PASS     +0.399      0         +0.091  0         0      778,338
r12    top     all checks pass       +0.327      0         +0.084  0         0      445,011
r13    lane    release, PASS         +0.399      0         +0.091  0         0      778,338
r13    top     release, PASS         +0.327      0         +0.084  0         0      445,011
r14    lane    record, PASS          +0.399      0         +0.091  0         0      778,338
r14    top     record, PASS          +0.165      0         +0.093  0         0      446,727
r15    lane    release, PASS         +0.399      0         +0.091  0         0      778,338
r15    top     release, PASS         +0.165      0         +0.093  0         0      446,727
r16    lane    record, PASS          +0.399      0         +0.091  0         0      778,338
r16    top     record, PASS          +0.513      0         +0.128  0         0      448,574
r17    lane    release, PASS         +0.399      0         +0.091  0         0      778,338
r17    top     release, PASS         +0.513      0         +0.128  0         0      448,574
r18    lane    record, PASS          +0.399      0         +0.091  0         0      778,338
r18    top     record, PASS          +0.513      0         +0.128  0         0      448,574
r18    ECO     first build, PASS     +0.497      0         +0.115  0         0      450,363
r18    ECO     record, PASS          +0.515      0         +0.126  0         0      451,190
r19    lane    release, PASS         +0.399      0         +0.091  0         0      778,338
r19    top     release, PASS         +0.513      0         +0.128  0         0      448,574
r19    ECO     release, PASS         +0.515      0         +0.126  0         0      451,190
r20    lane    spares, first, PASS   –           –         –       –         0      –
r21    lane    record, PASS          +0.389      0         +0.081  0         0      796,679
r21    top     record, PASS          +0.613      0         +0.064  0         0      468,895
r22    lane    release, PASS         +0.389      0         +0.081  0         0      796,679
r22    top     release, PASS         +0.673      0         +0.055  0         0      469,021
r23    lane    release 1.2.1, PASS   +0.389      0         +0.081  0         0      796,679
r23    top     release 1.2.1, PASS   +0.673      0         +0.055  0         0      469,021
=====  ======  ====================  ==========  ========  ======  ========  =====  ============

From r03 on the figures are sign-off's, with extracted parasitics: setup at
the slow corner, hold at the fast one, DRC markers from the kit's deck, and
the area of every placed cell (fill aside).

r06 to r08 were judged by sign-off's timing checks alone
(``signoff run --only timing``) before a whole run; r07's whole run passed.
r08 was an experiment on a copy of the build and was not kept. r09 is one
clean ``make signoff`` of both levels from a fresh checkout; r10 is the top
with buffers beside the far lane clock pins, signed off whole. r11 is the
flow aligned with sign-off, built from a fresh checkout, with the lane
signed off and the top failing only its gate-level bench. r12 adds the
power-up fix, the lane's clock port buffer and repair without ``buf_1``; every
check of both levels and every own check passed, and the top's run failed only
on a pending row that no longer covered a failure. r13 is release 1.0, one
``make signoff`` with the release bars from a fresh clone, both levels
signed off, and its hand-off views. r14 signed off both levels of release
1.0.1 with ``--record`` in the working build: the lane of release 1.0 with its
corrected views and its workload run, and the top rebuilt with those views and
with diodes on the long memory nets. r15 is release 1.0.1, a fresh clone that
built both levels and then ran sign-off with the release bars. r16 signed off
release 1.0.2 with ``--record`` in the working build: the lane unchanged, the
top rebuilt with the collect queue's RTL change, the setup target, the diodes
on free sites and the strap tracks closed to global routing. r17 is release
1.0.2, a fresh clone that ran ``make signoff`` with the release bars straight
through, every own check included. r18 signed off release 1.1 with
``--record`` in the working build: the lane and release 1.0.2's top rebuilt,
and the ECO on that top, first with a sweep that removed the clock tree's
dummy loads, then rebuilt with the fix. r19 is release 1.1, a fresh clone that
ran ``make signoff`` with the release bars straight through, the ECO and its
own checks included. r20 is the first builds of the lane with spare cells,
whose spare clock gates the tree builder did not balance; its sign-off passed,
and its report was overwritten by r21's. r21 signed off release 1.2 with
``--record`` in the working build: both levels rebuilt from the rolled-in RTL
with spare groups. r22 is release 1.2, a fresh clone that ran ``make
signoff`` with the release bars straight through, the spare check included.
Its lane equals r21's byte for byte, while its top parts from r21's at the
global route. r23 is release 1.2.1, a fresh clone that built both levels
of release 1.2's content and ran ``make signoff`` with the release bars on
the commit that gives ``scan_en`` its own crossing reason; it gave r22's
figures at both levels, and ``scan_en``'s timing for the integration notes was
measured on its layout.

Records: :doc:`r01_first_placement`, :doc:`r02_lane_widened`,
:doc:`r03_lane_signoff`, :doc:`r04_top_signoff`, :doc:`r05_top_eco_attempt`,
:doc:`r06_top_calibrated`, :doc:`r07_top_timing_met`,
:doc:`r08_top_memory_hold`, :doc:`r09_clean_signoff`,
:doc:`r10_top_lane_clock_pins`, :doc:`r11_clean_signoff`,
:doc:`r12_clean_signoff`, :doc:`r13_release`, :doc:`r15_release`,
:doc:`r17_release`, :doc:`r19_release`, :doc:`r22_release`,
:doc:`r23_release`.
