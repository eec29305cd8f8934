r05: first ECO attempt on the routed top, not converged
=======================================================

``flow/fec_top.eco.tcl`` was tried five times on a copy of the top of run r04
(it is not yet a stage of the Makefile). It reads the sign-off parasitics,
rebuffers the clock leaves whose slow-corner slew is over 0.17 ns, runs
``repair_design`` with 20% slew and capacitance margins and ``repair_timing``
for setup and hold, legalizes only new and resized cells, destroys the wires
of every net whose pins changed and routes incrementally.

The placement side worked: 36 clock branches, 56 buffers for 42 slew and 34
capacitance misses, 22 upsized cells for setup and 5 hold buffers, 120 cells
in all and 239 nets to reroute. Detailed routing failed every time in its
first iteration::

    [ERROR DRT-1231] Pin clkbuf_leaf_22_clk/X does not have access point

The pins that lose access are the X pins of buf_16 cells, both the new ones
and original ones whose wires were destroyed. Padding the new cells by a site
and placing the clock buffers halfway along their nets did not help. The next
attempt follows the known workaround: destroy every signal wire, keep the
global-route guides and route the whole top again.

Nothing of this attempt reached sign-off, so the figures of r04 stand:

==============================  ========================  ===========
Miss                            r04                       r05
==============================  ========================  ===========
Setup, func, slow               −0.537 ns, 65 endpoints   not routed
SRAM data-pin slew and load     25 pins over              not routed
Clock-pin slew, typical         243.6 ps, 23 pins         not routed
==============================  ========================  ===========

Since r11 this script is gone. Its place is taken by ``flow/eco.tcl``, a stage
of the Makefile at both levels between detailed routing and the final stage,
which extracts the database in a session of its own before repairing it.
