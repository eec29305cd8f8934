# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r19_eco1_final.png" width="480" alt="fec_top of release 1.1 routed, run r19, the ECO's cells marked">

*fec_top of release 1.1 (runs r18 and r19, the same layout): buffer macros along the north edge, the
logic strip, and the four lanes along the south edge. The ECO's cells are
marked in magenta, at the input stage (middle) and at the configuration's
ring response (west).*

## Targets and results

Release 1.1 is commit 44ad714: release 1.0.2 (commit d1bdd9e) with one
functional ECO, the discard counts read over the register ring as channel 63
(`doc/eco.rst`, `doc/interface.rst`). The figures below come from run r19
(`runs/r19_release.rst`): a fresh clone of that commit, with `build/` linked
to an empty folder, built both levels, release 1.0.2's top and the ECO on it,
and ran `make -j2 signoff SIGNOFF_FLAGS=--release` straight through, then
`make handoff`. The release commit's `runs/signoff.csv` comes from run r18,
`--record` runs of the same content in the working build. **fec_lane, fec_top
(release 1.0.2's top) and fec_top_eco1 (release 1.1's top) give SIGNOFF PASS
under the release bars, every own check passes on both tops, and `make
signoff` exits 0**; `signoff/pending` is empty. Timing is sign-off's, with
extracted parasitics and 5% OCV: setup at slow (1.08 V, 125 C), hold at fast,
both modes.

| Target | Required | fec_lane | fec_top, release 1.1 (ECO) | fec_top, release 1.0.2 | Source |
|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | PASS | PASS (fec_top_eco1) | PASS | r19 |
| Core clock, setup | 9.765625 ns, slack ≥ 0 | +0.399 ns | +0.515 ns | +0.513 ns | r19 |
| Hold, fast corner | ≥ 0 | +0.091 ns | +0.126 ns | +0.128 ns | r19 |
| Clock-pin slew, typical | ≤ 150 ps | 63.8 ps | 110.4 ps | 110.4 ps | r19 |
| Clock-path slew, slow (own check) | ≤ 0.25 ns | 0.189 ns | 0.209 ns | 0.204 ns | r19 |
| Slew, capacitance, fanout | kit and SDC limits | met | met | met | r19 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | r19 |
| Strict antenna reading of the top's GDS (own check) | ratio ≤ 220 | – | no gate at 200 or more | no gate at 200 or more | r19 |
| Static IR drop, fed at the pins / the ring | 1.5% a level | 0.067% (0.80 mV) | 0.516% (6.20 mV) | 0.516% (6.20 mV) | r19 |
| Flat timing, sign-off's views (own check) | slack ≥ 0 | – | setup +0.515 ns, hold +0.091 ns | setup +0.513 ns, hold +0.091 ns | r19 |
| Flat timing, the PDK's views (own check) | slack ≥ 0 | – | setup +0.365 ns, hold +0.062 ns | setup +0.458 ns, hold +0.062 ns | r19 |
| Flat timing, the chip's case: the PDK's views with 5% more capacitance (own check) | slack ≥ 0 | – | setup +0.096 ns, hold +0.061 ns | setup +0.402 ns, hold +0.061 ns | r19 |
| Timing views against the routed levels (own check) | ≤ 1 ps optimistic | +0.2 ps at most | never optimistic | never optimistic | r19, r17, `make handoff` |
| Antenna figures in the abstracts | every signal pin | 89 pins | 137 pins, LEF equal to release 1.0.2's | 137 pins | r19, r17, `make handoff` |
| Gate-level bench, all ones and random starts | pass | pass | pass | pass | r19 |
| Power, workload | – | 18.99 mW (workload run) | 103.0 mW with the lanes | 102.9 mW with the lanes | r19 |
| Throughput, workload run | 2.0 bytes a cycle | – | 2.000 | 2.000 | r19, `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | – | – | r19, `fec_lane_tb` latency |
| Coverage, lines / branches | 90% / 90% | 99.6% / 98.9% | 99.0% / 98.6% | 99.0% / 98.5% | r19 |
| Mutants, all / control | 85% / 70% | 90% / 95% | 100% / 100% | 100% / 100% | r19 |
| ECO: cells added (bound 312) / removed / resized / moved, nets rerouted | recorded | – | 197 / 62 / 1 / 0, 524 | – | r19 |
| Logic cells (planned 20,000 / 12,000) | size check ≤ 1.5 × limit | 43,311 | 14,327 | 14,283 | r19 |
| Placed cells (planned about 92,000 in all) | – | 50,357 each | 23,388 own, 224,816 in all | 23,246 own, 224,674 in all | r19 |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | – | – | specification |
| Utilization at the floorplan | 54% / 52% | 53.88% | 51.78% (release 1.0.2's floorplan) | 51.78% | r19 |
| Outline (die area goal) | ≤ 1,400,000 / 8,570,000 µm² | 1,396,398 µm² | 8,565,118 µm², 1.95:1 | 8,565,118 µm² | r19 |
| Channels between lanes | ≤ 40 µm | – | 39.84 µm | 39.84 µm | r19, floorplan check |

The project's own checks on r19 all pass on both tops: four-state reset
runs, TopMetal2 spacing, clock-pin slew, scan shift through every chain (lane
2 chains, top 9, chain 4 of release 1.1 with its 17 new flops), flat timing in
both modes on sign-off's cell views, on the PDK's own views and on the PDK's
views with the fill budget (the chip's case), the floorplan and scan targets
on both routed levels (with the top's pin order), the feed points against the
built ring, the strict antenna reading of each top's GDS, the ECO's frozen
table against the ECO stage's lists, and the comparison of both levels'
timing views with their routed levels.

The rates of the other burst shapes are in `doc/rates.rst` and measured by the
top testbench: depth 1 gives 1.000, depth 5 1.998, and an 8160-byte burst
followed by a 1020-byte one 1.491 bytes a cycle, in release 1.0.2 and in
release 1.1. These shapes stay below two bytes a cycle, as the specification
states.

## Status

Closed: the specification and interface, the reference model, the RTL of both
levels at full size, both testbenches (every test passes in sign-off's bench
check, the top one with a cycle comparison against the model, and the
gate-level benches from all ones and three random starts), coverage and
mutants at both levels, constraints of both modes, the flow from RTL to GDS at
both levels with scan chains, clock trees, a routed repair stage and routed
lane views, sign-off of both levels and of the ECO's top with the release
bars, the project's own
checks, each written and seen to fail on a bad input (four-state reset run,
scan shift through every chain, flat timing on both sets of cell views and in
the chip's case, TopMetal2 spacing, clock-pin slew, floorplan and scan
targets, feed points, strict antenna reading, timing views against their
routed levels, the ECO's frozen table), the hand-off views with antenna
figures in both abstracts (`make handoff`, `doc/integration.rst`,
`doc/release.rst`), and release 1.1's ECO.

Release 1.1 (runs r18 and r19, `runs/r19_release.rst`, `doc/eco.rst`):

- a ring read of channel 63 returns the counts of discarded bursts (n field)
  and unframed beats (depth field), 8 bits each, cleared by the core reset
  (`doc/interface.rst`, Register ring); release 1.0.2's RTL, model, benches
  and flow scripts are unchanged, and the change is the patch
  `eco/fec_top_eco1.patch`, applied by make to a copy;
- the change was reviewed before the patch (DR-15 to DR-32 in
  `doc/design_review.rst`), and each finding has a bench case or a check; the
  patched top bench's new test `counts` runs them against the patched model
  cycle for cycle, and the ECO's coverage is 99.0% / 98.6% with every mutant
  caught;
- `make eco1` lays the change onto release 1.0.2's routed top in about
  11 minutes: 197 cells added and 62 removed, every other cell where it was,
  17 new scan flops in chain 4, two new clock leaves, and 524 nets rerouted;
- `signoff/fec_top_eco1.toml` signs the ECO off with the top's locked limits,
  the patched netlist and RTL, and a frozen table against release 1.0.2's
  routed top (ports, pins, pin order, outline, placement, clock tree), whose
  exceptions `make eco1-frozen` writes from the stage's own lists;
- the first build of the ECO swept the clock tree's 79 dummy loads with the
  old cones and the frozen table excepted them; the sweep now keeps every
  cell that drove nothing before the change and stops on any clock cell;
- release 1.1's `fec_top.lef` is byte for byte release 1.0.2's.

Open and estimated (`doc/release.rst` lists each):

- the ECO takes setup margin from the chip's case: +0.096 ns against
  +0.402 ns in release 1.0.2, at the ECO's `discarded_count[7]`, whose small
  cells lose 0.45 ns to the PDK's pin capacitances with fill, and at the input
  stage's `slot_depth[11]` (+0.195 ns), because one cone input loads
  `net10221`, a 1.5 mm net of release 1.0.2 driven by a `buf_2`, which the
  stage's repair did not upsize;
- the ECO's setup target of 0.6 ns at its endpoints is met in the stage's own
  timing (+0.632 ns) and missed in sign-off's (+0.544 ns at
  `discarded_count[7]`);
- the block is more than twice the size that the requirements planned (below);
- the block is delivered without fill; the fill budget of 5% is an
  assumption, as no extraction here counts fill shapes;
- the lane's `rst_n` arc carries the shift mode's latency-free bound, so it is
  1.28 ns pessimistic in the functional mode at slow;
- power comes from simulations without cell delays;
- the flow's results repeat only at the pinned thread counts (lane 8, top and
  ECO 6).

## RTL freeze

The RTL was frozen at commit b8c01a6. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change followed, 8293e2e, which opens every clock gate while its reset is
low, for the top's gate-level bench that failed at random starts in r11.
Release 1.0.1 changes no RTL. Release 1.0.2 has one change, f610c03, for the
collect queue's setup on the PDK's own cell views in r15 (its commit names the
report and the cycle comparison). Release 1.1 changes no file in `rtl/`: its
change is the patch in `eco/`, which the ECO stage lays onto release 1.0.2's
routed top. The outlines at freeze, which the outline target holds
(`doc/floorplan.rst`, Outlines at RTL freeze):

| Level | Die | Core |
|---|---|---|
| fec_lane | 969.60 × 1,440.18 µm (1.396 mm²) | 960.00 × 1,432.62 µm (1.375 mm²) |
| fec_top | 4,090.08 × 2,094.12 µm (8.565 mm²) | 4,040.16 × 2,041.20 µm (8.247 mm²) |

The block is more than twice the size that the requirements planned (about
224,800 placed cells against about 92,000), because of the lane's key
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
| `make ci` | the test command: benches, coverage and mutants at both levels, the lane flow through global placement and its spare stage with its scan shift, early constraint checks, the floorplan check, the spare check on the placed lane with its two faults, and the project's own checks |
| `make -j2 signoff` | both levels from the RTL to GDS, then `signoff` on fec_lane and fec_top and the project's own checks on their final netlists and layouts, the spare check included (about 1.5 hours; never run it with `-n`). `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` (not both in one run) |
| `make check-spares` | the spare check on both routed levels and their GDS (`scripts/check_spares.tcl`, `scripts/check_spares_gds.py`); `check-spares-faults` shows it failing on a removed spare and on a spare input joined to the logic, `check-spares-gds-fault` on a spare one site away in the GDS |
| `make handoff` | the hand-off views of `fec_top` into `build/handoff` from both levels' final databases (`doc/integration.rst`, Views), with `handoff-compare` (both levels' timing views against their routed levels, failing on any figure over 1 ps optimistic) and `check-views-fault` (release 1.0's model must fail it) |
| `make check-lef-pins` | both LEFs' outline and pins against an earlier release's (`LEF_REFERENCE_LANE`, `LEF_REFERENCE_TOP`); `check-lef-pins-fault` shows it failing on a moved pin |
| `make density-report` | the kit's density deck on the top's GDS, reported by layer and rule (the block is delivered without fill) |
| `make check-flat-fill` | the chip's case: flat timing on the PDK's own views with every capacitance of sign-off's extraction scaled by the fill budget `FLAT_FILL_BUDGET` (1.05); a part of `make signoff`, and `check-flat-fill-fault` shows it failing at 3.0 |
| `make flat-fill-estimate` | flat timing on sign-off's views with every capacitance scaled by `FLAT_FILL_SCALE` (default 1.10) |
| `make lane-final lane-abstract top-final` | both levels to routed databases and GDS, through the routed repair stage (`lane-eco`, `top-eco`); `lane-abstract` writes the lane's corrected views and checks them against the routed lane |
| `make check-kit` | the withdrawn 2048x64 SRAM must fail to link |
| `make ring-feeds` | writes sign-off's supply feed points from the top's ring (`check-ring-feeds` compares them) |

The flow runs OpenROAD at 8 threads for the lane and 6 for the top
(`LANE_THREADS`, `TOP_THREADS`); another count gives another layout. A stage
is redone when the content of its scripts and inputs changes, not their dates.
`make signoff` keeps going after a failed check and fails at the end, so one
pass shows every miss. Each part leaves its status in `build/signoff/status`.

Documents are in `doc/` (start with `doc/index.rst`), run records in `runs/`.
