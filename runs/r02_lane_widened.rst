r02: lane widened to 960 um, top back to 1.95:1
===============================================

The lane core was widened from 800 to 960 um (``floorplan(core_width)`` in the
lane settings), and the top core from 3,400 to 4,040 um so that four lanes
and three 40 um channels fit along its south edge. The lane memory still
lies at the north-west corner, and the ports now have about 340 um of the
north edge beside it. Everything else was left as in r01. The run was made
from commit cc9f01f with 8 threads.

The top comes out at 4,090 x 2,094 um, 1.95:1, with a 265 um strip of top
logic between the lanes and the buffer memories. The floorplan check passes
at both levels::

    ok   channels: 4 lanes, channels of 39.84 39.84 39.84 um, at most 40.0
    ok   outline: die 4090 x 2094 um, 1.95:1 (from 1.8 to 2.2)
    floorplan fec_top: 36 passed, 0 failed
    floorplan fec_lane: 12 passed, 0 failed

Placed timing at the slow corner (ideal clocks) is positive at both levels.
The lane's worst path runs from the erasure count through the erasure-phase
select of the key equation into ``u_berlekamp.delta_companion``. The top's
runs from the channel lookup through the 48-channel configuration mux into
the input stage. The global-route estimate shows no overflow, with Metal2 at
69% in the lane::

    Metal2          118265         81682           69.07%             0 /  0 /  0
    Metal3          204584        102201           49.96%             0 /  0 /  0

==================  ===============  ===============  ===============
Figure              r01 lane         r02 lane         r02 top
==================  ===============  ===============  ===============
Core (um)           800 x 1716       960 x 1433       4040 x 2041
Die (um)            810 x 1724       970 x 1440       4090 x 2094
Utilization         53.95%           53.87%           51.79%
Placed WNS (ns)     +0.760           +0.908           +0.356
Reg-to-reg (ns)     +0.760           +0.998           +0.356
SRAM read (ns)      +3.546           +3.510           +0.937
GR overflow         0                0                0
==================  ===============  ===============  ===============

The top was timed on lane views written from the placed lane with ideal
clocks, so paths inside the lanes and the lanes' clock latency are not in its
figures. Hold, the clock trees, routing, DRC and IR drop were not run.

.. image:: r02_top_place.png
   :width: 600

.. image:: r02_lane_place.png
   :width: 300
