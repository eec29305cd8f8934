# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r13_top_final.png" width="480" alt="fec_top routed, run r13">

*fec_top routed (run r13, release 1.0): buffer macros along the north edge,
the logic strip, and the four lanes along the south edge.*

## Targets and results

Release 1.0 is commit 671b086. The figures below come from run r13
(`runs/r13_release.rst`): a fresh clone of that commit, with `build/` linked
to an empty folder, ran `make -j2 signoff SIGNOFF_FLAGS=--release` and then
`make handoff`. **Both levels give SIGNOFF PASS under the release bars**,
every own check passes and `signoff/pending` is empty. Timing is sign-off's,
with extracted parasitics and 5% OCV: setup at slow (1.08 V, 125 C), hold at
fast, both modes.

| Target | Required | fec_lane | fec_top | Source |
|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | r13 |
| Core clock, setup | 9.765625 ns, slack ≥ 0 | +0.399 ns | +0.327 ns | r13 |
| Hold, fast corner | ≥ 0 | +0.091 ns | +0.084 ns | r13 |
| Clock-pin slew, typical | ≤ 150 ps | 63.8 ps | 79.3 ps | r13 |
| Clock-path slew, slow (own check) | ≤ 0.25 ns | 0.189 ns | 0.212 ns | r13 |
| Slew, capacitance, fanout | kit and SDC limits | met | met | r13 |
| DRC, LVS, antennas, routing | clean | clean | clean | r13 |
| Static IR drop, fed at the pins / the ring | 1.5% a level | 0.067% (0.81 mV) | 0.558% (6.70 mV) | r13 |
| IR drop, ring to a lane cell (sum) | 3% | – | 0.620% (7.45 mV) | r13 |
| Flat timing, sign-off's / the PDK's views | slack ≥ 0 | – | setup +0.327 / +0.126 ns, hold +0.084 / +0.035 ns | r13 |
| Gate-level bench, all ones and random starts | pass | pass | pass | r13 |
| Power, workload | – | 20.53 mW | 109.2 mW with the lanes | r13 |
| Throughput, workload run | 2.0 bytes a cycle | – | 2.000 | r13, `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | – | r13, `fec_lane_tb` latency |
| Coverage, lines / branches | 90% / 90% | 99.6% / 98.9% | 99.0% / 98.5% | r13 |
| Mutants, all / control | 85% / 70% | 90% / 95% | 100% / 100% | r13 |
| Logic cells (planned 20,000 / 12,000) | size check ≤ 1.5 × limit | 43,311 | 14,293 | r13 |
| Placed cells (planned about 92,000 in all) | – | 50,357 each | 23,109 own, 224,537 in all | r13 |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | – | specification |
| Utilization at the floorplan | 54% / 52% | 53.88% | 51.78% | r13 |
| Outline (die area goal) | ≤ 1,400,000 / 8,570,000 µm² | 1,396,398 µm² | 8,565,118 µm², 1.95:1 | r13 |
| Channels between lanes | ≤ 40 µm | – | 39.84 µm | r13, floorplan check |

The project's own checks on r13 all pass: four-state reset runs, TopMetal2
spacing, clock-pin slew, scan shift through every chain (lane 2 chains, top
9), flat timing in both modes on sign-off's and on the PDK's cell views, the
floorplan and scan targets on both routed levels (with the top's pin order)
and the feed points against the built ring.

The rates of the other burst shapes are in `doc/rates.rst` and measured by the
top testbench: depth 1 gives 1.000, depth 5 1.998, and an 8160-byte burst
followed by a 1020-byte one 1.491 bytes a cycle. These shapes stay below two
bytes a cycle, as the specification states.

## Status

Closed: the specification and interface, the reference model, the RTL of both
levels at full size, both testbenches (every test passes in sign-off's bench
check, the top one with a cycle comparison against the model, and the
gate-level benches from all ones and three random starts), coverage and
mutants at both levels, constraints of both modes, the flow from RTL to GDS at
both levels with scan chains, clock trees, an ECO stage and routed lane views,
sign-off of both levels with the release bars, the project's own checks, each
written and seen to fail on a bad input (four-state reset run, scan shift
through every chain, flat timing on both sets of cell views, TopMetal2
spacing, clock-pin slew, floorplan and scan targets, feed points), and the
hand-off views (`make handoff`, `doc/integration.rst`, `doc/release.rst`).

Since r11 (runs r12 and r13): every clock gate opens while its reset is low,
which cured the top's gate-level bench at random starts; the lane's clk port
gets a buffer beside it, which took its root buffer's input from 0.257 to
0.069 ns; and repair uses no `buf_1`, which took the lanes' paths on the PDK's
own cell views from −0.009 to +0.860 ns.

Open and estimated, none of it a sign-off item (`doc/release.rst` lists each):

- the block is more than twice the size that the requirements planned (below);
- the Liberty models of `fec_top` carry no OCV and only the latest
  clock-to-output path, so they are optimistic at the boundary (by 0.17 to
  0.30 ns on the north inputs at slow, and 0.37 ns on `dmd_ready`'s minimum
  clock-to-output); the chip must time hold at the pins and the resets on the
  hand-off netlist with its SPEF;
- the lane's Liberty views come from placement-estimated parasitics, and the
  top's power counts each lane at its own run's power;
- the flow's results repeat only at the pinned thread counts (lane 8, top 6).

## RTL freeze

The RTL was frozen at commit b8c01a6. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change followed, 8293e2e, which opens every clock gate while its reset is
low, for the top's gate-level bench that failed at random starts in r11. The outlines at freeze, which the outline target holds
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
| `make -j2 signoff` | every level from the RTL to GDS, then `signoff` at both levels and the project's own checks on the final netlists, the lane's sign-off beside the top's build (about 1.5 hours; never run it with `-n`). `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` (not both in one run) |
| `make handoff` | the hand-off views of `fec_top` into `build/handoff` from the final databases (`doc/integration.rst`, Views); `make handoff-compare` times the Liberty model against the routed top |
| `make lane-final lane-abstract top-final` | both levels to routed databases and GDS, through the ECO stage (`lane-eco`, `top-eco`) |
| `make check-kit` | the withdrawn 2048x64 SRAM must fail to link |
| `make ring-feeds` | writes sign-off's supply feed points from the top's ring (`check-ring-feeds` compares them) |

The flow runs OpenROAD at 8 threads for the lane and 6 for the top
(`LANE_THREADS`, `TOP_THREADS`); another count gives another layout. A stage
is redone when the content of its scripts and inputs changes, not their dates.
`make signoff` keeps going after a failed check and fails at the end, so one
pass shows every miss. Each part leaves its status in `build/signoff/status`.

Documents are in `doc/` (start with `doc/index.rst`), run records in `runs/`.
