r10: a buffer beside each far lane clock pin
============================================

The project's clock-pin slew check failed on r07 at the lanes' clk pins: one
``buf_16`` of the macro tree (``clkbuf_leaf_22_clk``) drove the clk pins of
lanes 0 and 2, 700 and 800 um away, with 0.61 pF in all (each lane clk pin
presents 0.128 pF), and ``u_lane2/clk`` saw 0.400 ns at slow.

Change (``flow/cts.tcl``, Block clock pins): after the leaves are divided, a
block clock pin farther than ``cts(block_reach)`` (250 um at the top) from
its driver gets a ``buf_16`` of its own, placed just outside the block's edge
beside the pin. Three lane clk pins got one; the buffer memories' clock pins
lie within reach. Everything else is the flow of r07, at 6 threads.

``signoff run signoff/fec_top.toml --only timing`` and the project's own
checks on the GDS of this run:

===================================  ====================  ====================
Item                                 r07                   r10
===================================  ====================  ====================
Setup, func, slow                    +0.262 ns             +0.198 ns
Hold, fast                           +0.009 ns             +0.054 ns
Clock-pin slew, typical (sign-off)   87.6 ps               pass
Own clock-slew check, slow           8 pins, worst 0.400   3 pins, worst 0.283
Flat timing, PDK Liberty, setup      −0.017 ns             +0.068 ns
Flat timing, PDK Liberty, hold       −0.036 ns             +0.001 ns
===================================  ====================  ====================

The lane clk pins now pass the clock-slew check. Three pins stay over the
SDC's 0.25 ns clock-path limit at slow, and none at typical or fast:
``clkbuf_leaf_22_clk/A`` (0.283 ns), and the clock gate of channel 36 of the
configuration (``u_config.entry[36].u_gate.u_cell/GCLK``, 0.280 ns) with the
input of the buffer it drives. The worst hold paths are no longer at the
buffer memories: the memories' clock pins moved when the branch that fed two
lanes lost 0.26 pF.

Whole sign-off run
------------------

``signoff run signoff/fec_top.toml -j 4 --record`` on this GDS, in a copy of
the build folder whose scripts equal this commit's: SIGNOFF PASS, 30 checks
(bench, coverage, mutants, gatesim, equivalence, crossings, placement,
macros, grid, routing, antenna, power, IR, DRC, LVS, every timing group,
levels), and the top's figures written to ``runs/signoff.csv``.

===================================  ====================  ====================
Figure                               r07                   r10
===================================  ====================  ====================
Setup slack, func, slow              +0.262 ns             +0.198 ns
Hold slack, fast                     +0.009 ns             +0.054 ns
Clock latency, slow / skew           3.69 / 0.69 ns        3.69 / 0.73 ns
Port-register skew, slow             0.275 ns              0.279 ns
Clock-pin slew, typical              87.6 ps               83.9 ps
DRC markers                          0                     0
Static IR drop                       0.096%                0.080%
Power, workload                      108.2 mW              108.3 mW
Placed cells (top's own)             23,407                23,415
Wire length                          2,018,800 µm          2,022,145 µm
===================================  ====================  ====================

The flat figures in the first table come from the functional mode only
(setup at slow, hold at fast), run by hand with the lane's parasitics of r03;
the project's own checks in full are below. The flow took 34 minutes at 6
threads, 21 of them in the final stage's antenna rounds (17 nets after
detailed routing).

.. image:: r10_top_final.png
   :width: 600

Own checks
----------

The targets of ``make signoff``'s own-check step, run with ``make`` in that
build folder on this run's final databases, against the lane of r03/r09:

======================================  =========================================
Check                                   Result
======================================  =========================================
Four-state reset run, both netlists     pass (lane 2.6 s, top 13.0 s)
TopMetal2 spacing                       pass
Clock-pin slew, lane                    pass in func and shift
Clock-pin slew, top                     **fail**: 3 pins at slow, func and shift
Scan shift, lane and top                pass: 2 chains and 9 chains
Flat timing, PDK Liberty                pass in both modes: top setup +0.068 ns,
                                        hold +0.001 ns
Flat timing, platform Liberty           pass: equal to the top's own figures
======================================  =========================================
