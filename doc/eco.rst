Release 1.1 ECO
===============

Release 1.1 adds the discard counts (:doc:`specification`, Discard counts) to a
block whose release 1.0.2 is routed and signed off. The change is made the way
a late change is made on a real chip: release 1.0.2's RTL, model, testbenches
and flow scripts stay exactly as they are, so that ``make`` still rebuilds its
database, and the change is laid onto that routed database by a stage of its
own. Only the top changes. The lanes, their views, the ports and the floorplan
are those of release 1.0.2.

The patch
---------

The RTL, model and testbench changes are one patch, ``eco/fec_top_eco1.patch``,
which ``make`` applies to a copy of ``rtl/``, ``model/`` and ``tb/`` in
``build/fec_top_eco1/source``. The patched RTL changes three files.

=================  =========================================================
File               Change
=================  =========================================================
``fec_input.v``    the two counts and a flag that marks a discarded burst as
                   open, all reset by the core reset
``fec_config.v``   a read of channel 63 returns the counts, done
``fec_top.v``      the counts wired from the input stage to the configuration
=================  =========================================================

In the netlist this gives 17 new registers (two 8-bit counts and the flag) and
17 response registers whose next state changes: the status bit that refuses a
command (``ring_response[24]``), n (``ring_response[23:16]``) and depth
(``ring_response[10:3]``). Every other register keeps its next-state function.

The layout stage
----------------

The stage starts from release 1.0.2's routed top, ``build/fec_top/final.odb``,
and works in this order.

1. The patched RTL is synthesized by the top's own synthesis script.
2. The patched and the frozen netlists are compared register by register. A
   register is changed when it is new or when the structure of its next-state
   cone differs. The cone of each changed register is taken from the patched
   netlist and cut wherever a net matches a net of the frozen netlist in
   structure, so the logic that both releases share (the channel table's read
   multiplexers, for example) is reused rather than copied. Register and net
   names match between the two netlists, because synthesis keeps the register
   names.
3. The new cells are added to the routed database, the changed registers'
   inputs are moved to their new cones, and cells left without a load are
   removed.
4. Each new cell is placed on free sites near the pins that it connects to,
   with every other cell locked. Fill cells are removed first and put back at
   the end.
5. Each new register joins the clock tree at a leaf buffer within reach whose
   net keeps to the Liberty fanout limit of 8, and becomes a scan flop in one
   of the top's ``clk`` chains, next to the chain's nearest register.
6. The changed nets are routed incrementally, with the tracks beside the
   TopMetal1 and TopMetal2 straps closed as in the top's own routing.
7. Timing is repaired to the top's setup target (0.6 ns) by the top's own ECO
   stage, then antennas, fill and the hand-off views by the top's final stage.

The stage has its own sign-off configuration, ``signoff/fec_top_eco1.toml``,
with the top's locked limits, the patched netlist and RTL, and a ``[frozen]``
table against release 1.0.2's routed database.
