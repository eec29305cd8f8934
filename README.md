# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r11_top_final.png" width="480" alt="fec_top routed, run r11">

*fec_top routed (run r11): buffer macros along the north edge, the logic
strip, and the four lanes along the south edge.*

## Targets and results

The figures below come from run r11 (`runs/r11_clean_signoff.rst`): a fresh
clone of commit 56d8cbc ran `make signoff`, and the same clone, brought to
commit caa74ea (the ECO's setup repair after a fanout repair), rebuilt the
lane from its ECO stage and the top from its floorplan and ran sign-off and
the project's own checks as `make signoff` does. The flow of caa74ea is the
flow of this commit. fec_lane gives **SIGNOFF PASS**. fec_top passes 29
checks and fails one, its gate-level bench, because of a power-up fault in
the RTL (below), so the design is **not signed off**. Timing is sign-off's,
with extracted parasitics and 5% OCV: setup at slow (1.08 V, 125 C), hold at
fast.

| Target | Required | fec_lane | fec_top | Source |
|---|---|---|---|---|
| Core clock, setup | 9.765625 ns, slack ≥ 0 | +0.215 ns | +0.451 ns | r11 |
| Hold, fast corner | ≥ 0 | +0.063 ns | +0.056 ns | r11 |
| Clock-pin slew, typical | ≤ 150 ps | 70.0 ps | 95.7 ps | r11 |
| Slew, capacitance, fanout | kit and SDC limits | met | met | r11 |
| DRC, LVS, antennas, routing | clean | clean | clean | r11 |
| Static IR drop, fed at the pins / the ring | 1.5% a level | 0.103% | 0.533% (6.4 mV) | r11 |
| Gate-level bench, random starts | pass | pass | fails seeds 2 and 3 | r11 |
| Power, workload | – | 19.58 mW | 105.6 mW with the lanes | r11 |
| Throughput, workload run | 2.0 bytes a cycle | – | 2.000 | `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | – | `fec_lane_tb` latency |
| Coverage, lines / branches | 90% / 90% | 99.6% / 98.9% | 99.0% / 98.5% | r09, r10 |
| Mutants, all / control | 85% / 70% | 90% / 95% | 100% / 100% | r09, r10 |
| Logic cells (planned 20,000 / 12,000) | size check ≤ 1.5 × limit | 43,055 | 14,308 | r11 |
| Placed cells (planned about 92,000 in all) | – | 50,246 each | 22,840 own, 223,824 in all | r11 |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | – | specification |
| Utilization at the floorplan | 54% / 52% | 53.87% | 51.79% | r11 |
| Outline (die area goal) | ≤ 1,400,000 / 8,570,000 µm² | 1,396,398 µm² | 8,565,055 µm², 1.95:1 | r11 |
| Channels between lanes | ≤ 40 µm | – | 39.84 µm | r02 |

The project's own checks on r11: four-state reset runs, TopMetal2 spacing,
scan shift through every chain (lane 2 chains, top 9), flat timing with
sign-off's cell views, the floorplan and scan targets on both routed levels
(with the top's pin order) and the feed points against the built ring pass.
The clock-pin slew check passes on the top (worst 0.195 ns at slow) and
misses on the lane by one pin (0.257 ns), and flat timing on the PDK's own
cell views misses setup by 0.009 ns inside the lanes.

The rates of the other burst shapes are in `doc/rates.rst` and measured by the
top testbench: depth 1 gives 1.000, depth 5 1.998, and an 8160-byte burst
followed by a 1020-byte one 1.491 bytes a cycle. These shapes stay below two
bytes a cycle, as the specification states.

## Status

Closed: the specification and interface, the reference model, the RTL of both
levels at full size, both testbenches (every test passes in sign-off's bench check, the top one
with a cycle comparison against the model; from random starts the top bench
fails, see below),
coverage and mutants at both levels, constraints of both modes, the flow from
RTL to GDS at both levels with scan chains, clock trees, an ECO stage and
routed lane views, sign-off of the lane, and the project's own checks, each
written and seen to fail on a bad input (four-state reset run, scan shift
through every chain, flat timing, TopMetal2 spacing, clock-pin slew,
floorplan and scan targets, feed points).

How the flow reads what sign-off reads (run r11, `doc/constraints.rst`, What
the flow reads against sign-off): synthesis and repair use the flow
platform's cell Liberty that sign-off times with, every layer's R and C per
corner comes from a fit of sign-off's extraction (`flow/layer_rc.tcl`,
written by `scripts/fit_layer_rc.py`), hold repair keeps margin for the PDK's
own views, a memory input short of hold gets its delay at the pin, clock
gates far from their branch get a buffer beside them, long trunk wires get a
repeater, and an ECO stage (`flow/eco.tcl`) repairs what still misses on
sign-off's own extraction. The top is fed at its ring only, at the feed
points that `doc/integration.rst` allows the chip
(`signoff/fec_top.feeds.toml`). No RTL change was made.

Open, each in `signoff/pending` with its figure:

- the top's gate-level bench fails at two of sign-off's three random-start
  seeds. The RTL bench itself fails at seeds 3, 5 and 8 of 2 to 9 when it
  starts from random values, and the netlists of r10 and of the r11 trial
  fail other seeds, so this is a power-up fault in the RTL that the earlier
  runs did not happen to hit. When the core reset synchronizer starts at 0
  its output never falls, and in two-state simulation registers behind a
  clock gate that stays closed through reset (`fec_correct`'s `beat_total`,
  `fec_config`'s channel fields) are never cleared. A chip would clear them
  on the reset level. Opening those gates during reset passed the RTL bench
  from random starts (r11 record); it is not yet in the RTL, since it needs a
  rebuild and sign-off of both levels;
- the project's clock-pin slew check on the lane: its root buffer's input
  behind the clk port, 0.257 ns at slow against 0.25 ns;
- flat timing on the PDK's own cell views (revision 0.1.4): setup −0.009 ns
  on the lanes' internal register paths, which sign-off's views (revision
  0.1.3) read at +0.215 ns.

Weak spots found and not yet fixed: the lane's setup path runs through buffer
trees of `buf_1` that placement built for a high fanout, and one ECO buffer
still drives 172 fF there. The flow's results repeat only at the same thread
count, so the Makefile pins the lane at 8 threads and the top at 6. The
whole `make signoff` of caa74ea has not run as one command (r11 describes the
steps that were run).

## RTL freeze

The RTL is frozen at commit b8c01a6 (the last change to `rtl/`). From then on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. The outlines at freeze, which the outline target holds
(`doc/floorplan.rst`, Outlines at RTL freeze):

| Level | Die | Core |
|---|---|---|
| fec_lane | 969.60 × 1,440.18 µm (1.396 mm²) | 960.00 × 1,432.62 µm (1.375 mm²) |
| fec_top | 4,090.08 × 2,094.12 µm (8.565 mm²) | 4,040.16 × 2,041.20 µm (8.247 mm²) |

The block is more than twice the size that the requirements planned (about
224,000 placed cells against about 92,000), because of the lane's key
equation. The corrected planned size and its cause are given once, in
`doc/specification.rst` (Sizing).

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 PDK in `$PDK_ROOT`, and the IHP platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, whose copies of the cell Liberty the
flow reads because sign-off times with them. `build/` holds every result and
is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants at both levels, the lane flow through global placement with its scan shift, early constraint checks, the floorplan check and the project's own checks |
| `make signoff` | every level from the RTL to GDS, then `signoff` at both levels and the project's own checks on the final netlists (hours; never run it with `-n`) |
| `make lane-final lane-abstract top-final` | both levels to routed databases and GDS, through the ECO stage (`lane-eco`, `top-eco`) |
| `make check-kit` | the withdrawn 2048x64 SRAM must fail to link |
| `make ring-feeds` | writes sign-off's supply feed points from the top's ring (`check-ring-feeds` compares them) |

The flow runs OpenROAD at 8 threads for the lane and 6 for the top
(`LANE_THREADS`, `TOP_THREADS`); another count gives another layout. A stage
is redone when the content of its scripts and inputs changes, not their dates.
`make signoff` keeps going after a failed check and fails at the end, so one
pass shows every miss.

Documents are in `doc/` (start with `doc/index.rst`), run records in `runs/`.
