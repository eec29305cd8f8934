# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r17_top_final.png" width="480" alt="fec_top routed, run r17">

*fec_top routed (run r17, release 1.0.2): buffer macros along the north edge,
the logic strip, and the four lanes along the south edge.*

## Targets and results

Release 1.0.2 is commit d1bdd9e. The figures below come from run r17
(`runs/r17_release.rst`): a fresh clone of that commit, with `build/` linked
to an empty folder, built both levels and ran `make -j2 signoff
SIGNOFF_FLAGS=--release` straight through, then `make handoff`. The release
commit's `runs/signoff.csv` comes from run r16, a `--record` run of the same
content in the working build. **Both levels give SIGNOFF PASS under the
release bars, every own check passes, and `make signoff` exits 0**;
`signoff/pending` is empty. Timing is sign-off's, with extracted parasitics
and 5% OCV: setup at slow (1.08 V, 125 C), hold at fast, both modes.

| Target | Required | fec_lane | fec_top | Source |
|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | PASS | PASS | r17 |
| Core clock, setup | 9.765625 ns, slack ≥ 0 | +0.399 ns | +0.513 ns (+0.165 in r15) | r17 |
| Hold, fast corner | ≥ 0 | +0.091 ns | +0.128 ns | r17 |
| Clock-pin slew, typical | ≤ 150 ps | 63.8 ps | 110.4 ps | r17 |
| Clock-path slew, slow (own check) | ≤ 0.25 ns | 0.189 ns | 0.204 ns | r17 |
| Slew, capacitance, fanout | kit and SDC limits | met | met | r17 |
| DRC, LVS, antennas, routing | clean | clean | clean | r17 |
| Strict antenna reading of the top's GDS (own check) | ratio ≤ 220 | – | no gate at 200 or more (8 in r15) | r17 |
| Static IR drop, fed at the pins / the ring | 1.5% a level | 0.067% (0.80 mV) | 0.516% (6.20 mV) | r17 |
| Flat timing, sign-off's views (own check) | slack ≥ 0 | – | setup +0.513 ns, hold +0.091 ns | r17 |
| Flat timing, the PDK's views (own check) | slack ≥ 0 | – | setup +0.458 ns, hold +0.062 ns | r17 |
| Flat timing, the chip's case: the PDK's views with 5% more capacitance (own check) | slack ≥ 0 | – | setup +0.402 ns, hold +0.061 ns | r17 |
| Timing views against the routed levels (own check) | ≤ 1 ps optimistic | +0.2 ps at most | never optimistic | r17, `make handoff` |
| Antenna figures in the abstracts | every signal pin | 89 pins | 137 pins | r17, `make handoff` |
| Gate-level bench, all ones and random starts | pass | pass | pass | r17 |
| Power, workload | – | 18.99 mW (workload run) | 102.9 mW with the lanes | r17 |
| Throughput, workload run | 2.0 bytes a cycle | – | 2.000 | r17, `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | – | r17, `fec_lane_tb` latency |
| Coverage, lines / branches | 90% / 90% | 99.6% / 98.9% | 99.0% / 98.5% | r17 |
| Mutants, all / control | 85% / 70% | 90% / 95% | 100% / 100% | r17 |
| Logic cells (planned 20,000 / 12,000) | size check ≤ 1.5 × limit | 43,311 | 14,283 | r17 |
| Placed cells (planned about 92,000 in all) | – | 50,357 each | 23,246 own, 224,674 in all | r17 |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | – | specification |
| Utilization at the floorplan | 54% / 52% | 53.88% | 51.78% | r17 |
| Outline (die area goal) | ≤ 1,400,000 / 8,570,000 µm² | 1,396,398 µm² | 8,565,118 µm², 1.95:1 | r17 |
| Channels between lanes | ≤ 40 µm | – | 39.84 µm | r17, floorplan check |

The project's own checks on r17 all pass: four-state reset runs, TopMetal2
spacing, clock-pin slew, scan shift through every chain (lane 2 chains, top
9), flat timing in both modes on sign-off's cell views, on the PDK's own views,
and on the PDK's views with the fill budget (the chip's case), the floorplan
and scan targets on both routed levels (with the top's pin order), the feed
points against the built ring, the strict antenna reading of the top's GDS,
and the comparison of both levels' timing views with their routed levels.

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
through every chain, flat timing on both sets of cell views and in the chip's
case, TopMetal2
spacing, clock-pin slew, floorplan and scan targets, feed points, strict
antenna reading, timing views against their routed levels), and the hand-off
views with antenna figures in both abstracts (`make handoff`,
`doc/integration.rst`, `doc/release.rst`).

Since release 1.0.1 (runs r16 and r17, `runs/r17_release.rst`):

- the chip's case, flat timing on the PDK's own cell views with 5% more
  capacitance for the chip's fill, is an own check in `make signoff` (both
  modes, setup at slow and hold at fast); on release 1.0.1 it failed by
  0.234 ns, and it now passes with +0.402 ns;
- the margin that case takes is measured endpoint by endpoint and derived in
  `doc/constraints.rst` (Setup margin for the chip): up to 0.50 ns at the
  top, and up to 0.42 ns in the lanes, whose flat slack leaves them +0.69 ns,
  so the top's repair at global route and its ECO stage aim at 0.6 ns;
- the collect queue's burst entries hold the position of their last codeword
  and its level counter forms both neighbours before retire selects one, so
  its 8.5 ns path, the worst of release 1.0.1, gains about 1 ns of slack
  (RTL change f610c03, cycle for cycle the same);
- the memory and lane diodes take free sites only, and the strict antenna
  reading has no gate left at a ratio of 200 or more (worst 198.95, against
  8 gates up to 202.11);
- the top's global router keeps out of the gaps between the TopMetal1 and
  TopMetal2 strap pairs, the cause of the detailed router's stalls: its
  detailed routing now takes 5.5 to 6.3 minutes with its 47 memory diodes
  (r16, r17, 6 threads), and 8 to 10 minutes with 19 or 230 of them
  (4 threads);
- the lane's abstract and `fec_top.lef` carry every signal pin's antenna
  figures, so the top's antenna repair sees the lanes' gates.

Open and estimated (`doc/release.rst` lists each):

- the block is more than twice the size that the requirements planned (below);
- the block is delivered without fill; the fill budget of 5% is an
  assumption, as no extraction here counts fill shapes, and on the PDK's views
  the block keeps setup up to about 14% more capacitance;
- the top's ECO stage stopped at +0.488 ns of its own figure against its
  0.6 ns target, on an SRAM read path that resizing cannot shorten;
- the lane's `rst_n` arc carries the shift mode's latency-free bound, so it is
  1.28 ns pessimistic in the functional mode at slow;
- power comes from simulations without cell delays;
- the flow's results repeat only at the pinned thread counts (lane 8, top 6).

## RTL freeze

The RTL was frozen at commit b8c01a6. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change followed, 8293e2e, which opens every clock gate while its reset is
low, for the top's gate-level bench that failed at random starts in r11.
Release 1.0.1 changes no RTL. Release 1.0.2 has one change, f610c03, for the
collect queue's setup on the PDK's own cell views in r15 (its commit names the
report and the cycle comparison). The outlines at freeze, which the outline target holds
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
| `make handoff` | the hand-off views of `fec_top` into `build/handoff` from the final databases (`doc/integration.rst`, Views), with `handoff-compare` (both levels' timing views against their routed levels, failing on any figure over 1 ps optimistic) and `check-views-fault` (release 1.0's model must fail it) |
| `make density-report` | the kit's density deck on the top's GDS, reported by layer and rule (the block is delivered without fill) |
| `make check-flat-fill` | the chip's case: flat timing on the PDK's own views with every capacitance of sign-off's extraction scaled by the fill budget `FLAT_FILL_BUDGET` (1.05); a part of `make signoff`, and `check-flat-fill-fault` shows it failing at 3.0 |
| `make flat-fill-estimate` | flat timing on sign-off's views with every capacitance scaled by `FLAT_FILL_SCALE` (default 1.10) |
| `make lane-final lane-abstract top-final` | both levels to routed databases and GDS, through the ECO stage (`lane-eco`, `top-eco`); `lane-abstract` writes the lane's corrected views and checks them against the routed lane |
| `make check-kit` | the withdrawn 2048x64 SRAM must fail to link |
| `make ring-feeds` | writes sign-off's supply feed points from the top's ring (`check-ring-feeds` compares them) |

The flow runs OpenROAD at 8 threads for the lane and 6 for the top
(`LANE_THREADS`, `TOP_THREADS`); another count gives another layout. A stage
is redone when the content of its scripts and inputs changes, not their dates.
`make signoff` keeps going after a failed check and fails at the end, so one
pass shows every miss. Each part leaves its status in `build/signoff/status`.

Documents are in `doc/` (start with `doc/index.rst`), run records in `runs/`.
