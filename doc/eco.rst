Release 1.1 ECO
===============

This page describes the ECO of release 1.1 as it stands in commit 44ad714.
Release 1.2 took the change into the RTL, model and testbenches, so the patch,
the ECO's stage and its sign-off configuration are no longer in the head of the
repository. :doc:`release` says how release 1.1 is rebuilt from its own
commit. Of the stage's scripts, ``flow/eco_cones.py`` and
``flow/eco_netlists.tcl`` (the changed registers' cones, found by comparing
netlists) and ``flow/marked_picture.py`` stay for the next change, which will
be made on the spare cells (:doc:`specification`, Spare cells).

Release 1.1 adds the discard counts (:doc:`specification`, Discard counts) to a
block whose release 1.0.2 is routed and signed off. We make the change the way
a late change is made on a real chip. Release 1.0.2's RTL, model, testbenches
and flow scripts stay exactly as they are, so that ``make`` still rebuilds its
database, and the change is laid onto that routed database by a stage of its
own. Only the top changes. The lanes, their views, the ports, the pins and the
floorplan are those of release 1.0.2.

The patch
---------

The RTL, model and testbench changes are one patch, ``eco/fec_top_eco1.patch``,
which ``make`` applies to a copy of ``rtl/``, ``model/`` and ``tb/`` in
``build/fec_top_eco1/source``. The patched RTL changes three files.

=================  =========================================================
File               Change
=================  =========================================================
``fec_input.v``    the two counts and a flag that holds a discarded burst
                   open to its end, all reset by the core reset
``fec_config.v``   a read of channel 63 returns the counts, done
``fec_top.v``      the counts wired from the input stage to the configuration
=================  =========================================================

The model and the top testbench get the counts and one more test, ``counts``,
which works through the cases of the review (:doc:`design_review`, Release 1.1
change) against the patched model, cycle for cycle. The specification leaves
the edge at which a ring command executes free within its window, and the
model executes at an age of its own. For the case of a write that configures
a channel as a first beat of that channel is looked up, the bench measures the
design's executing edge at the ports, with a read of channel 63 while
unframed beats step the count at every edge, and hands it to the model
(``adopt_execute_edges``), as it adopts the other outcomes that the
specification leaves open. ``eco/fec_top_eco1.design.json`` is the design
description of the patched copy, which the ECO's sign-off configuration reads.

In the netlist the patch gives 17 new registers (two 8-bit counts and the
flag) and 17 response registers whose next state changes: the bit that refuses
a command (``ring_response[24]``), n (``ring_response[23:16]``) and depth
(``ring_response[10:3]``). Every other register keeps its next-state function.

The layout stage
----------------

The stage starts from release 1.0.2's routed top, ``build/fec_top/final.odb``,
and runs in a work folder, ``build/fec_top_eco1``, that is laid out like the
project's root. Its ``rtl/`` is the patched copy and its ``build/fec_top`` is
the ECO's own level, so the top's synthesis, extraction and final stages run
there unchanged.

1. The patched RTL is synthesized by the top's own script.
2. ``flow/eco_cones.py`` finds the changed registers. Both RTL versions are
   elaborated up to technology mapping without ABC, where logic that the patch
   leaves alone keeps its structure, and a register is changed when it is new
   or when the structure of its next-state cone differs. The register names
   are those of the mapped netlists.
3. The cone of each changed register is taken from the patched netlist. ABC
   maps the two releases differently, so nets cannot be matched by name or
   structure. Instead, the patched netlist and the routed netlist are both
   simulated with the same 2,048 random values on every register, macro
   output and port, and the cone is cut at every net whose values equal those
   of a routed net (or their complement, through a new inverter). The routed
   net is then reused. Sign-off's equivalence check proves the result register
   by register, so the random matching can only make the change smaller, never
   wrong.
4. ``flow/fec_top_eco1.tcl`` adds the new cells to the routed database, moves
   the changed registers' data inputs to their new cones, and removes the cells
   that the change leaves without a load, over and over until none is left.
   Cells that drove nothing before the change stay, above all the clock
   tree's 79 dummy loads (``clkload*``), which balance its branches. Fill
   comes out first and goes back in the final stage.
5. Each new cell starts at the mean of the cells that it connects to and is
   legalized on free sites with every start cell locked.
6. Each new register joins an ungated leaf of the ``clk`` tree within the
   tree's cluster diameter (60 µm) that has room under the fanout limit of 8.
   The ungated leaves near the configuration are full, so the registers are
   grouped by place, up to 8 a group, and each group gets a new leaf buffer of
   the tree's own leaf cell (``sg13g2_buf_8``), driven from a net that already
   drives leaves and has room. Leaves behind a clock gate are never used,
   because a register there would be clocked only when that gate opens.
7. The new registers are their scan twins and form one run in a ``clk`` chain,
   after the chain register nearest to them. Synchronizer stages and chain ends
   are never insertion points. The stage writes the chain listing and lengths
   that the scan shift run reads.
8. Electrical violations are repaired on the ECO's nets only. Every start cell
   and every net that the ECO did not touch is marked do-not-touch for the
   repair, and a start cell that the repair resized gets its size back.
9. The nets without wires, which are the ECO's, are routed. On a routed
   database the global router takes every existing wire as used and routes
   only those nets, and the detailed router keeps the existing wires.
10. ``flow/eco.tcl`` extracts the routed database, and
    ``flow/fec_top_eco1_repair.tcl`` repairs setup to the top's target
    (0.6 ns) and hold at the ECO's endpoints, if either misses, with the same
    limits on what the repair may touch.
11. ``flow/final.tcl`` repairs antennas, puts the fill back and writes the
    hand-off views, and the GDS is streamed as for the top.

Size of the change
------------------

The patched netlist's cones of the 34 changed registers, cut where the routed
database already holds the net, need 139 new cells beside the 17 new
registers, 156 in all (``make eco1-change``, report ``eco_change.txt``). The
stage adds to them at most three clock leaf buffers (17 registers, 8 a leaf),
the buffers with which the repairs drive the new nets, and any diode of the
final stage's antenna rounds. We bound ``cells_added`` at twice the cones'
size, 312 cells, in the ECO's sign-off goals. In run r18 the stage added 197 cells (the
156, 2 clock leaf buffers and 39 repair buffers) and 7 antenna diodes, and
removed 62 (``runs/r19_release.rst``). The cells that the stage removes
are the parts of the response registers' old cones that nothing else uses.

The stage has its own sign-off configuration, ``signoff/fec_top_eco1.toml``,
with the top's locked limits, the patched netlist and RTL, and a ``[frozen]``
table against release 1.0.2's routed database. Ports, pins, pin order,
outline, placement and clock tree are kept. The table's ``except`` list is
written by ``make eco1-frozen`` from the stage's own lists: the new registers,
which the clock tree check sees as new sinks, the new leaf buffers, and the
cells that the stage removed. ``make check-eco1-frozen`` fails when the
committed list differs from the stage's.
