Runs
====

Every run that decided something, newest last. Timing is setup at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.3 ns uncertainty. Before the clock
tree the clocks are ideal, so hold is not judged yet. Overflow is from the
global route that the placement stage runs as an estimate. Area is the
standard-cell area of the level's own cells after placement.

=====  ======  ====================  ==========  ========  ======  ========  =====  ============
Run    Level   Stage reached         WNS (ns)    TNS (ns)  Hold    Overflow  DRC    Area (um2)
=====  ======  ====================  ==========  ========  ======  ========  =====  ============
r01    lane    detailed placement    +0.760      0         –       0         –      702,733
r01    top     detailed placement    +0.392      0         –       0         –      346,563
r02    lane    detailed placement    +0.908      0         –       0         –      702,733
r02    top     detailed placement    +0.356      0         –       0         –      346,563
=====  ======  ====================  ==========  ========  ======  ========  =====  ============

Records: :doc:`r01_first_placement`, :doc:`r02_lane_widened`.
