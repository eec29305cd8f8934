# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r10_top_final.png" width="480" alt="fec_top routed, run r10">

*fec_top routed (run r10): buffer macros along the north edge, the logic
strip, and the four lanes along the south edge.*

## Targets and results

Both levels pass the machine's `signoff` whole. One clean `make signoff` from
a fresh checkout (run r09, flow of commit cfe08b9) built both levels from the
RTL to GDS and gave SIGNOFF PASS for fec_lane and fec_top. The top's flow then
gained a buffer beside each far lane clock pin (run r10, the flow as last
changed in commit 92fc78f), which passed a whole top sign-off run again
(SIGNOFF PASS, figures in `runs/signoff.csv`) but has not yet had a clean
`make signoff` of its own.
One of the project's own checks still misses on the top (below), so the
design is **not signed off** by the requirements' rule, which asks for those
to pass too. Timing is sign-off's, with extracted parasitics and 5% OCV:
setup at slow (1.08 V, 125 C), hold at fast.

| Target | Required | fec_lane | fec_top | Source |
|---|---|---|---|---|
| Core clock, setup | 9.765625 ns, slack ≥ 0 | +0.353 ns | +0.198 ns | r03/r09, r10 |
| Hold, fast corner | ≥ 0 | +0.048 ns | +0.054 ns | r03/r09, r10 |
| Clock-pin slew, typical | ≤ 150 ps | 70 ps | 83.9 ps | r03, r10 |
| Slew, capacitance, fanout | kit and SDC limits | met | met | r03/r09, r10 |
| DRC, LVS, antennas, routing | clean | clean | clean | r03/r09, r10 |
| Static IR drop | 1.5% a level | 0.067% | 0.080% | r03, r10 |
| Power, workload | – | 20.35 mW | 108.3 mW with the lanes | r03, r10 |
| Throughput, workload run | 2.0 bytes a cycle | – | 2.000 | `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | – | `fec_lane_tb` latency |
| Coverage, lines / branches | 90% / 90% | 99.6% / 98.9% | 99.0% / 98.5% | r09, r10 |
| Mutants, all / control | 85% / 70% | 90% / 95% | 100% / 100% | r09, r10 |
| Logic cells (planned 20,000 / 12,000) | size check ≤ 1.5 × limit | 43,056 | 14,314 | synthesis |
| Placed cells (planned about 92,000 in all) | – | 50,184 each | 23,415 own, 224,151 in all | r03, r10 |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | – | specification |
| Utilization at the floorplan | 54% / 52% | 53.87% | 51.79% | r02 |
| Outline | top about 2:1 | 969.6 × 1,440.2 µm | 4,090 × 2,094 µm, 1.95:1 | r03, r10 |
| Channels between lanes | ≤ 40 µm | – | 39.84 µm | r02 |

The project's own checks on r10: four-state reset runs, TopMetal2 spacing,
scan shift through every chain (lane 2 chains, top 9) and flat timing (with
the PDK's Liberty and with sign-off's copies) pass; the clock-pin slew check
passes on the lane and misses on the top.

The rates of the other burst shapes are in `doc/rates.rst` and measured by the
top testbench: depth 1 gives 1.000, depth 5 1.998, and an 8160-byte burst
followed by a 1020-byte one 1.491 bytes a cycle. These shapes stay below two
bytes a cycle, as the specification states.

## Status

Closed: the specification and interface, the reference model, the RTL of both
levels at full size, both testbenches (every run passes, the top one with a
cycle comparison against the model), coverage and mutants at both levels,
constraints of both modes, the flow from RTL to GDS at both levels with scan
chains, clock trees and routed lane views, sign-off of both levels, and the
project's own checks, each written and seen to fail on a bad input (four-state
reset run, scan shift through every chain, flat timing, TopMetal2 spacing,
clock-pin slew, floorplan and scan targets).

How the top closed (runs r04 to r10, `doc/constraints.rst`, What the flow
reads against sign-off): the flow's wire capacitance is scaled per corner as
sign-off extracts it (1.12 at slow, 0.88 at fast, plus 5% measured on r04),
clock leaves wider than 300 µm are divided by position, a lane clock pin far
from its driver gets a buffer beside it, slew and load are repaired 20%
inside the limits of the buffer memories' pins, and setup is repaired to
0.2 ns at global route. No RTL change was needed. The lane keeps the flow it
was signed off with; rebuilt from a clean checkout in r09, it gave the same
database, byte for byte.

Open, each in `signoff/pending` with its figure:

- the project's clock-pin slew check on the top: 3 clock-path pins over the
  SDC's 0.25 ns limit at slow (none at typical or fast), a leaf buffer input
  (0.283 ns) and the clock gate of configuration channel 36 with its root
  buffer (0.280 ns); the register clock pins pass.

Also open: a clean `make signoff` of this commit's flow. r10 passed a whole
top sign-off run, but from a copy of an earlier build folder, not from a
fresh checkout; r09's clean run covers the flow of the commit before.

Weak spots found and not yet fixed (runs r07 to r10): the platform's Metal5
capacitance is about half of what sign-off extracts, so global route reads
long nets as fast; a hold buffer on the input stage's byte count can land on
the write enable's path (it did at 8 threads, r08); the flow repairs against
the PDK's standard-cell Liberty (revision 0.1.4) while sign-off times with the
flow platform's copies (revision 0.1.3), and r07 met sign-off while missing
flat timing on the PDK's views by 0.017 ns (setup) and 0.036 ns (hold). The
flow's results repeat only at the same thread count, so the Makefile pins the
lane at 8 threads and the top at 6.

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
