r01: first placement of both levels at full size
================================================

The whole design went from RTL to detailed placement at both levels in one
clean run of the flow (``make kit check-kit lane-place lane-abstract
top-place``, 8 threads, 5 min 15 s). The lane core was the plan's 800 um
wide, with its height set by the cell area after scan replacement.

Timing met at placement on both levels, but the outline did not. The lane
synthesized to 43,068 logic cells (4,149 flops, 35 clock gates), about twice
the plan's 20,000, and took 0.67 mm2 of cells after scan replacement against
the plan's 0.40. At 54% and 800 um wide, the lane core became 1,716 um tall,
and the top built around four such lanes came out 3,450 x 2,476 um, 1.39:1
against the required ratio of about 2:1. The floorplan check failed only on
the outline::

    FAIL outline: die 3450 x 2476 um, 1.39:1 (from 1.8 to 2.2)
    floorplan fec_top: 35 passed, 1 failed

The size comes from the key equation, which is inversionless and errors and
erasures at once (122 GF multipliers of about 143 cells each, about 21,700
cells). ``CHIEN_POSITIONS`` therefore stays at 4, the smallest value that
keeps three trials, and the planned size is replaced by the design's own
count (specification, section Sizing). The fix for the outline was to widen the lane (r02).

==================  ===========  ===========
Figure              fec_lane     fec_top
==================  ===========  ===========
Core (um)           800 x 1716   3400 x 2423
Utilization         53.95%       51.89%
Placed WNS (ns)     +0.760       +0.392
Outline                          1.39:1
==================  ===========  ===========

The layout pictures of this run were overwritten by r02 and are not kept.
