r13: release 1.0
================

Run r13 is the release run of commit 671b086. A fresh clone of that commit,
with ``build/`` linked to an empty folder, ran::

    make -j2 signoff SIGNOFF_RUN_JOBS=4 SIGNOFF_FLAGS=--release
    make handoff
    make handoff-compare HANDOFF_COMPARE_MODE=func
    make handoff-compare HANDOFF_COMPARE_MODE=shift

An earlier start of the same commit passed ``--release --record`` together,
which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with
the record``). It was stopped during the top's routing and the run was
started again from a new clone with ``--release`` alone. The lane it had
built was identical to r12's (``final.v``, ``final.def`` and the slow view
byte for byte), and r13's figures equal r12's, so ``runs/signoff.csv`` stays
as r12 wrote it.

``make signoff`` took 84 minutes on the machine's 15 cores (lane and top
builds 53 minutes, the top's sign-off and the own checks after it the rest),
and ``make handoff`` 2 minutes.

.. image:: r13_top_final.png
   :width: 640
   :alt: fec_top routed, run r13

.. image:: r13_lane_final.png
   :width: 240
   :alt: fec_lane routed, run r13

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fec_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels passed with the release bars, their records included, and
``signoff/pending`` was empty. Every figure of both reports equals r12's except
the RTL simulation time, and the layout pictures are the same files.

===================================  ==============  ==============
Figure (sign-off)                    fec_lane        fec_top
===================================  ==============  ==============
Setup slack, slow, both modes        +0.399 ns       +0.327 ns
Hold slack, fast, both modes         +0.091 ns       +0.084 ns
Clock latency, slow / skew           2.01 / 0.40 ns  3.47 / 0.67 ns
Clock-pin slew, typical              63.8 ps         79.3 ps
Static IR drop                       0.067%          0.558% (6.70 mV)
Power, workload                      20.53 mW        109.2 mW
Placed cells                         50,357          23,109
Logic cells                          43,311          14,293
Die area                             1,396,398 µm²   8,565,118 µm²
DRC markers                          0               0
===================================  ==============  ==============

Worst paths (setup at slow, hold at fast):

.. code-block:: text

   fec_lane  setup  +0.3994  rst_n -> u_berlekamp.u_clock_gate.u_cell (GATE)
   fec_lane  hold   +0.0909  syndromes[215]$_DFF_PN0_ -> u_berlekamp.delta_companion[37]$_DFF_PN0_
   fec_top   setup  +0.3268  u_deinterleave.row_valid$_DFFE_PN0P_ -> u_collect.u_bursts.entry[0].u_gate.u_cell (GATE)
   fec_top   hold   +0.0844  slot_channel[3]$_DFFE_PN0P_ -> u_collect.u_bursts.entries[486]$_DFF_P_

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==========================================================
Check                                      r13
=========================================  ==========================================================
Four-state reset run                       pass at both levels
TopMetal2 spacing                          pass
Clock-pin slew                             pass, lane worst 0.189 ns, top worst 0.212 ns (slow)
Scan shift                                 pass, lane 2 chains, top 9 chains (5,058 cycles)
Flat timing, sign-off's views              pass, setup +0.327 ns, hold +0.084 ns
Flat timing, the PDK's views               pass, setup +0.126 ns, hold +0.035 ns
Floorplan and scan targets, routed levels  pass, top pin order held, pin swap caught
Feed points against the built ring         pass
=========================================  ==========================================================

Against the earlier clean runs:

===================================  ==========  ==========  ==========  ==========
Figure                               r09         r10         r11         r13
===================================  ==========  ==========  ==========  ==========
Lane setup / hold (ns)               +0.353 /    –           +0.215 /    +0.399 /
                                     +0.048                  +0.063      +0.091
Top setup / hold (ns)                +0.262 /    +0.198 /    +0.451 /    +0.327 /
                                     +0.009      +0.054      +0.056      +0.084
Top IR drop                          –           0.080%      0.533%      0.558%
                                                 (straps)    (ring)      (ring)
Top power, workload                  –           108.3 mW    105.6 mW    109.2 mW
Open pending rows                    –           –           3           0
===================================  ==========  ==========  ==========  ==========

Hand-off views
--------------

``make handoff`` wrote every view and checked each one:

.. code-block:: text

   lef build/handoff/fec_top.lef: 4090.08 x 2094.12 um, 137 signal pins, VDD 4 and VSS 4 ring pins,
       obstructions Metal1:1 Metal2:1 Metal3:1 Metal4:1 Metal5:1 TopMetal1:109 TopMetal2:277
   gds build/fec_top/final.gds: fec_lane 4 placed, 413641 shapes in its cells,
       RM_IHPSG13_1P_1024x64_c2_bm_bist 4 placed, 6361 shapes, RM_IHPSG13_1P_256x48_c2_bm_bist 4 placed, 5635 shapes
   spef build/handoff/fec_top_slow.spef: 23062 nets, C_UNIT 1.12 (typ 1, fast 0.88)
   spef build/handoff/fec_lane_slow.spef: 50020 nets, C_UNIT 1.12 (typ 1, fast 0.88)
   lib build/handoff/fec_top_func_slow.lib: 139 pins, 191 arcs (hold_rising 54, max_clock_tree_path 2,
       min_clock_tree_path 2, rising_edge 77, setup_rising 56)
   lib build/handoff/fec_top_shift_slow.lib: 139 pins, 194 arcs (combinational 1, hold_rising 54, ...,
       setup_rising 58)

The same target on r12's build (the first ``make handoff`` on a signed-off
build) wrote the same LEF, Liberty, netlists and SDC byte for byte, and SPEF
that differ only in their date line.

``make handoff-compare`` times the routed top (netlist, extracted SPEF, lane
views and the mode's SDC) and the Liberty model in a one-instance wrapper
with the same clocks. Each figure is the model less the routed top, in ns,
over the ports of a group; for inputs max is the setup time and min the hold
time, for outputs max and min are the clock-to-output.

==================================  ==========  ==========  ==========  ==========
Ports (func mode)                   slow, max   slow, min   fast, max   fast, min
==================================  ==========  ==========  ==========  ==========
``dmd_data``                        −0.23 to    −0.22 to    −0.10 to    −0.09 to
                                    −0.17       −0.17       −0.08       −0.07
``dmd_valid``, ``mac_ready``        −0.30 to    −0.18       −0.12       −0.08
                                    −0.28
``scan_in`` (func, unused)          −0.21 to    −0.20 to    −0.09 to    −0.09 to
                                    −0.03       −0.03       −0.01       −0.01
``ring_si``, ``ring_shift``,        −0.13 to    −0.05 to    −0.05 to    −0.02
``ring_update``                     −0.05       −0.04       −0.02
``mac_*``, ``scan_out``,            +0.02 to    +0.02 to    +0.01 to    +0.01 to
``ring_so``                         +0.05       +0.04       +0.02       +0.02
``dmd_ready``                       +0.03       +0.37       +0.01       +0.13
``rst_n`` (recovery)                −3.05       –           −1.37       –
``ring_rst_n`` (recovery)           −0.40       –           −0.19       –
==================================  ==========  ==========  ==========  ==========

The models are optimistic throughout: the setup and hold times of the inputs
are smaller and the clock-to-output of the outputs later than on the routed
top. OpenSTA's model generator sets the SDC's derates aside, and at slow the
missing 5% of the 3.4 ns clock latency is about 0.17 ns. It also writes only
the latest path of each clock-to-output arc, which moves ``dmd_ready``'s
minimum by 0.37 ns. The reset inputs carry a maximum delay in the SDC
that ignores the clock latency, and the model gives them an arc against the
clock instead, so the two figures are not comparable there. The integration notes tell the chip to time hold at the pins and the
resets on the netlist with its SPEF. In shift mode the figures are the same
except ``dmd_ready``'s minimum (+0.03 ns at slow) and the resets
(``rst_n`` −1.74 ns, ``ring_rst_n`` −0.71 ns at slow).

Not run in r13: any chip-level use of the views; the antenna deck's stricter
copy of the closing notes on the top's GDS.
