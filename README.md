# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r22_top_spares.png" width="480" alt="fec_top of release 1.2 routed, run r21, the spare groups marked">

*fec_top of release 1.2 (run r21): buffer macros along the north
edge, the logic strip, and the four lanes along the south edge. The 19 spare
groups of the top are marked in magenta, 14 along the strip and one in each
gap beside the memories.*

## Targets and results

Release 1.2.1 is commit 9108af8: release 1.2's block (commit f88d9a0, release
1.1's function built by the main flow from RTL that holds its discard counts,
with spare cells in the base layers of both levels), with `scan_en` given its
own crossing reason and its timing measured for the chip (`doc/release.rst`).
No RTL, constraint, flow or setting changed from release 1.2. The figures
below come from run r23 (`runs/r23_release.rst`): a fresh clone with `build/`
linked to an empty folder built both levels from the RTL and ran `make -j2
signoff SIGNOFF_FLAGS=--release` on 9108af8, then `make handoff`. **fec_lane
and fec_top give SIGNOFF PASS under the release bars, every own check passes,
the spare check included, and `make signoff` exits 0**; `signoff/pending` is
empty. r23 gave every figure of release 1.2's run r22; the committed
`runs/signoff.csv` comes from run r21, release 1.2's `--record` run in the
working build, whose top differs slightly from the global route on (both in
`runs/r22_release.rst`). HEAD differs from 9108af8 in documents, run records
and the integration figures script, none of which the build or sign-off
reads.
Timing is sign-off's, with extracted parasitics and 5% OCV: setup at slow
(1.08 V, 125 C), hold at fast, both modes. Release 1.1's figures are run
r19's.

| Target | Required | fec_lane | fec_top | fec_top, release 1.1 | Source |
|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | PASS | PASS | PASS (fec_top_eco1) | r23 |
| Core clock, setup | 9.765625 ns, slack ≥ 0 | +0.389 ns | +0.673 ns | +0.515 ns | r23 |
| Hold, fast corner | ≥ 0 | +0.081 ns | +0.055 ns | +0.126 ns | r23 |
| Clock-pin slew, typical | ≤ 150 ps | 79.3 ps | 90.6 ps | 110.4 ps | r23 |
| Clock-path slew, slow (own check) | ≤ 0.25 ns | 0.188 ns | 0.210 ns | 0.209 ns | r23 |
| Slew, capacitance, fanout | kit and SDC limits | met | met | met | r23 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | r23 |
| Strict antenna reading of the top's GDS (own check) | ratio ≤ 220 | – | no ratio at its limit | no gate at 200 or more | r23 |
| Static IR drop, fed at the pins / the ring | 1.5% a level | 0.089% (1.07 mV) | 0.589% (7.07 mV) | 0.516% | r23 |
| Flat timing, sign-off's views (own check) | slack ≥ 0 | – | setup +0.673 ns, hold +0.055 ns | setup +0.515 ns, hold +0.091 ns | r23 |
| Flat timing, the PDK's views (own check) | slack ≥ 0 | – | setup +0.355 ns, hold +0.002 ns | setup +0.365 ns, hold +0.062 ns | r23 |
| Flat timing, the chip's case: the PDK's views with 5% more capacitance (own check) | slack ≥ 0 | – | setup +0.199 ns, hold +0.002 ns | setup +0.096 ns, hold +0.061 ns | r23 |
| Timing views against the routed levels (own check) | ≤ 1 ps optimistic | +0.2 ps at most | never optimistic | never optimistic | r23, `make handoff` |
| `scan_en` to every scan enable pin, flat (own measurement) | a figure for the chip's test program | – | setup 9.450 ns, hold −0.107 ns at the pin; latest arrival 12.415 ns (slow) | – | r23, `scripts/integration_figures.py` |
| Outline and pins against release 1.1's LEFs (own check) | the same | the same | the same | – | r21 and r22, `scripts/compare_lef_pins.py` |
| Spare groups (own check) | as planned, D ≤ 290 µm | 21, D 268.1 µm | 19, D 269.5 µm | – | r23, `make check-spares` |
| Gate-level bench, all ones and random starts | pass | pass | pass | pass | r23 |
| Power, workload | – | 21.65 mW (workload run) | 116.4 mW with the lanes | 103.0 mW | r23 |
| Throughput, workload run | 2.0 bytes a cycle | – | 2.000 | 2.000 | r23, `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | – | – | r23, `fec_lane_tb` latency |
| Coverage, lines / branches | 90% / 90% | 99.6% / 98.9% | 99.0% / 98.6% | 99.0% / 98.6% | r23 |
| Mutants, all / control | 85% / 70% | 90% / 95% | 100% / 100% | 100% / 100% | r23 |
| Logic cells (planned 20,000 / 12,000) | size check ≤ 1.5 × limit | 43,311 | 14,327 | 14,327 | r23 |
| Placed cells (planned about 92,000 in all) | – | 51,275 each | 24,356 own, 229,456 in all | 23,388 own, 224,816 in all | r23 |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | – | – | specification |
| Utilization at the floorplan | 54% / 52% | 53.88% | 51.83% | 51.78% | r23, floorplan check |
| Outline (die area goal) | ≤ 1,400,000 / 8,570,000 µm² | 1,396,398 µm² | 8,565,118 µm², 1.95:1 | the same | r23 |
| Channels between lanes | ≤ 40 µm | – | 39.84 µm | 39.84 µm | r23, floorplan check |

The project's own checks all pass on both levels: four-state reset runs,
TopMetal2 spacing, clock-pin slew, scan shift through every chain (lane 2
chains, top 9), flat timing in both modes on sign-off's cell views, on the
PDK's own views and on the PDK's views with the fill budget (the chip's case),
the floorplan and scan targets on both routed levels (with the top's pin
order), the feed points against the built ring, the strict antenna reading of
the top's GDS, the spare check on both routed levels and their GDS with its
two fault cases, and the comparison of both levels' timing views with their
routed levels.

The rates of the other burst shapes are in `doc/rates.rst` and measured by the
top testbench: depth 1 gives 1.000, depth 5 1.998, and an 8160-byte burst
followed by a 1020-byte one 1.491 bytes a cycle, as in releases 1.0.2 and 1.1.
These shapes stay below two bytes a cycle, as the specification states.

## Status

Closed: the specification and interface, the reference model, the RTL of both
levels at full size, both testbenches (every test passes in sign-off's bench
check, the top one with a cycle comparison against the model, and the
gate-level benches from all ones and three random starts), coverage and
mutants at both levels, constraints of both modes, the flow from RTL to GDS at
both levels with scan chains, spare groups, clock trees, a routed repair
stage and routed lane views, sign-off of both levels with the release bars,
the project's own checks, each written and seen to fail on a bad input
(four-state reset run, scan shift through every chain, flat timing on both
sets of cell views and in the chip's case, TopMetal2 spacing, clock-pin slew,
floorplan and scan targets, feed points, strict antenna reading, timing views
against their routed levels, the spare check, the LEF pin comparison), and the
hand-off views with antenna figures in both abstracts (`make handoff`,
`doc/integration.rst`, `doc/release.rst`).

Release 1.2.1 (`runs/r23_release.rst`, `doc/release.rst`):

- the sign-off configurations give `scan_en` a crossing entry of its own
  (low in functional mode; high for each shift and low for each capture
  within a test, those changes timed apart), and only `test_mode` is called
  static for a session; the constraints' exception table says the same;
- `scan_en` is timed from its pin to all 20,090 scan enable pins that it
  reaches, flat through the lanes on r23's routed layout, in place of the
  shift budget that no run had backed: a change must reach the pin 9.450 ns
  before the next edge and may come at the edge (hold time −0.107 ns)
  (`doc/integration.rst`, Scan enable);
- `scripts/integration_figures.tcl` fails when a port of a row has no timed
  path of its own; it was seen failing on release 1.2's row `scan_en`,
  `scan_in`, and on a lane flop's scan enable taken out of the timing;
- passages of the interface, the specification and the rates that were false
  or left a case open are corrected.

Release 1.2 (`runs/r22_release.rst`, `doc/release.rst`):

- release 1.1's discard counts are in `rtl/`, `model/` and `tb/`, each file
  byte for byte release 1.1's patched copy; the ECO's patch, stage and
  sign-off configuration are gone from the head, and release 1.1 builds from
  its own commit 44ad714;
- both levels carry spare groups after the plan in `doc/specification.rst`
  (Spare cells): 27 spares and 11 ties a group, 21 groups in the lane and 19
  at the top, each within 290 µm of every logic cell, with a clock gate that
  clocks the group's flops, taps of the core reset and the scan enable, and
  every other input tied; the plan was reviewed before the flow changed
  (DR-33 to DR-39 in `doc/design_review.rst`);
- `make check-spares` holds both routed levels and their GDS to the plan;
- the first builds showed that the tree builder balances a closed or empty
  spare clock gate as if it had no sinks (3.4 to 3.6 ns at slow behind delay
  chains), so the gates are held open;
- outline, pins and pin order of both levels are release 1.1's.

Open and estimated (`doc/release.rst` lists each):

- `scan_en`'s timing is a figure for the chip's test program: no target
  bounds it and the hand-off views carry no arc of it. Its network is slow
  (12.4 ns at slow to the farthest clock gate), through hold delay cells and
  a long series of fanout buffers: the flow times `scan_en` with a zero input
  delay on `clk` (`flow/common.tcl`), so hold repair delays it past the clock
  tree's insertion delay, which is what lets a change come at the clock edge;
- `scan_en`'s crossing entry has the scheme static, limited to the
  functional mode, because sign-off searches only that mode, where `scan_en`
  is constant, and fails an entry of the scheme other that matches no
  crossing (tried in r23);
- the rates page's 284 cycles for the short burst behind a long one come
  from the rules' derivation; no run here counted them;
- the chip's case keeps +0.199 ns of setup at the top (r22 and r23; +0.160
  ns in r21), against +0.402 ns in release 1.0.2 (release 1.1: +0.096 ns): the third
  buffer memory's enable loses 0.47 ns to the PDK's views and the fill budget,
  about the 0.50 ns that the 0.6 ns target allows for;
- hold at the top is +0.055 ns at sign-off and +0.002 ns on the PDK's views
  and in the chip's case (r22 and r23), because the routed repair counts hold as
  missed only below zero, and its setup repair can take hold without a second
  hold repair (in r22 the stage's own extraction read −0.036 ns after it,
  sign-off +0.055 ns);
- the spare groups cost about 2.7 mW a level (the spares and the tree's
  branches to their open clock gates), and the block's power rose from 103.0
  to 116.4 mW;
- no fix has been made on the spares, so their reach and their clock, reset
  and scan connections rest on the plan;
- two runs of one content (r21 in the working build, r22 in a fresh clone)
  built tops that part from the global route on, although the tree stage's
  log and figures agree; both pass, and r23, a fresh clone, gave r22's
  figures;
- the block is more than twice the size that the requirements planned (below);
- the block is delivered without fill; the fill budget of 5% is an
  assumption, as no extraction here counts fill shapes;
- the lane's `rst_n` arc carries the shift mode's latency-free bound, so it is
  1.71 ns pessimistic in the functional mode at slow;
- power comes from simulations without cell delays;
- the flow's results repeat only at the pinned thread counts (lane 8, top 6).

## RTL freeze

The RTL was frozen at commit b8c01a6. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change followed, 8293e2e, which opens every clock gate while its reset is
low, for the top's gate-level bench that failed at random starts in r11.
Release 1.0.1 changes no RTL. Release 1.0.2 has one change, f610c03, for the
collect queue's setup on the PDK's own cell views in r15 (its commit names the
report and the cycle comparison). Release 1.1 changed no file in `rtl/`: its
change was the patch in `eco/`, laid onto release 1.0.2's routed top. Release
1.2 takes that patch into the source (commit 6d5b260, release 1.1's change
request), and the RTL is frozen again there. The outlines at freeze, which
the outline target holds (`doc/floorplan.rst`, Outlines at RTL freeze):

| Level | Die | Core |
|---|---|---|
| fec_lane | 969.60 × 1,440.18 µm (1.396 mm²) | 960.00 × 1,432.62 µm (1.375 mm²) |
| fec_top | 4,090.08 × 2,094.12 µm (8.565 mm²) | 4,040.16 × 2,041.20 µm (8.247 mm²) |

The block is more than twice the size that the requirements planned (about
229,500 placed cells with the spares against about 92,000), because of the
lane's key equation. The corrected planned size and its cause are given once,
in `doc/specification.rst` (Sizing).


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
| `python3 scripts/integration_figures.py --run rNN` | the clock, port, scan enable and supply tables of `doc/integration.rst`, flat through the lanes on the signed-off layouts of `build/` (six `sta` sessions); fails when a port of a row has no timed path or a scan enable pin is neither timed nor tied |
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
