r08: memory hold guard band at 8 threads, not kept
==================================================

An experiment on a copy of the build: the flow of r07 plus a hold guard band
at the four buffer memories' clock pins (hold repaired there against 0.15 ns
of uncertainty in the flow, the SDC's 0.05 ns plus 0.10 ns), built at 8
threads instead of 6.

``signoff run signoff/fec_top.toml --only timing``:

============================  ==========================  ==========================
Item                          r07                         r08
============================  ==========================  ==========================
Setup, func, slow             +0.262 ns                   −0.331 ns, 3 endpoints
Hold, fast                    +0.009 ns                   +0.059 ns
Electrical, clock-pin slew    pass                        pass
============================  ==========================  ==========================

The guard band did what it was for (hold +0.059 ns), but setup failed on the
path that r06 missed: ``u_input.count[3]`` to ``u_bank0`` ``A_MEN``. Hold
repair again put a ``dlygate4sd3_1`` (0.88 ns at slow) on the byte count's
branch that also feeds the write enable's comparison, and the enable then
crosses 1.9 mm of the strip to the west memory (nets of 324 and 173 fF).
The flow read this path at +0.246 ns at global route, the placement estimate
on the routed database at −0.234 ns, sign-off at −0.331 ns.

The cause of the optimistic global-route figure: the platform's layer values
give Metal5 8.6e-5 pF/um, half of Metal2 to Metal4, and the long nets are
routed on Metal5. A least-squares fit of sign-off's extracted wire
capacitance (nominal) against each net's routed length per layer, over 6,618
nets of this run, gave Metal2 0.146, Metal3 0.170, Metal4 0.137 and Metal5
0.200 fF/um, against the platform's 0.169, 0.183, 0.166 and 0.086.

Placement also differs between 6 and 8 threads (clock-group slack at
placement +0.338 ns in r07, +0.521 ns in r08), so the two runs are not the
same layout.

Not kept: the sign-off build stays r07's flow at 6 threads. Open for the
next runs: Metal5's capacitance from the fit, and hold delay for the memory
pins placed where it cannot reach the write enable's path.

Cause found later
-----------------

Reading r08's databases again with its own flow scripts showed that the guard
band itself moved the path. ``set_clock_uncertainty -hold 0.15`` on a memory's
``A_CLK`` pin replaces the clock's whole uncertainty at that pin, so setup
checks at the memories carried 0 ns instead of the SDC's 0.3 ns. On r08's
``4_cts.odb`` the enable read +0.256 ns with the pin command and −0.044 ns
without it (and again −0.044 ns with ``-setup 0.3`` on the same pins). Hold
repair's 0.2 ns setup margin was therefore measured against slacks 0.3 ns too
high. With the repair's debug output at global route it made the same choice
as the run:

.. code-block:: text

   repair end u_buffer.u_bank1.u_macro/A_ADDR[1] hold_slack=0.079 setup_slack=1.771
    u_input.count[3]$_DFFE_PN0P_/Q hold_slack=0.129/0.079 setup_slack=1.032/2.068 fanouts=1
    insert hold16497

Hold repair puts its delay at the first driver on the hold path whose loads
show setup slack above the margin, and backs out only when the worst slack
of the whole design falls below the margin. ``count[3]`` and ``count[4]``
drive one inverter each, and that inverter feeds both the address logic and
the enable's comparison, so a delay for an address pin lands on the enable as
well. The address pins sat within a few ps of the hold margin, which is why
the thread count decided it. The flow since r11 gives a memory input that is
short of hold a delay cell at the pin itself, before hold repair runs.
