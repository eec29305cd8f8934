# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r04_top_final.png" width="480" alt="fec_top routed, run r04">

*fec_top routed (run r04): buffer macros along the north edge, the logic
strip, and the four lanes along the south edge.*

## Targets and results

The lane is signed off: `signoff run signoff/fec_lane.toml` gives SIGNOFF PASS
(run r03, recorded in `runs/signoff.csv`). The top is routed to GDS and passes
every sign-off check but three, so the design as a whole is **not signed
off**. Layout figures come from the flow of commit 8605e28 (runs r03 and r04),
bench figures from the same runs. Timing is sign-off's, with extracted
parasitics and 5% OCV: setup at slow (1.08 V, 125 C), hold at fast.

| Target | Required | fec_lane | fec_top | Source |
|---|---|---|---|---|
| Core clock, setup | 9.765625 ns, slack ≥ 0 | +0.353 ns | **−0.537 ns**, 65 endpoints | r03, r04 |
| Hold, fast corner | ≥ 0 | +0.048 ns | +0.007 ns | r03, r04 |
| Shift mode (50 ns) | slack ≥ 0 | +5.92 / +0.048 ns | met | r03, r04 |
| Clock-pin slew, typical | ≤ 150 ps | 70 ps | **243.6 ps** on 23 pins | r03, r04 |
| Slew, capacitance, fanout | kit and SDC limits | met | **25 SRAM pins over** | r03, r04 |
| DRC, LVS, antennas, routing | clean | clean | clean | r03, r04 |
| Static IR drop | 1.5% a level | 0.067% | 0.071% | r03, r04 |
| Power, workload | – | 20.35 mW | 107.8 mW with the lanes | r03, r04 |
| Throughput, workload run | 2.0 bytes a cycle | – | 2.000 | `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | – | `fec_lane_tb` latency |
| Coverage, lines / branches | 90% / 90% | 99.6% / 98.9% | 99.0% / 98.5% | r03, r04 |
| Mutants, all / control | 85% / 70% | 90% / 95% | 100% / 100% | r03, r04 |
| Logic cells (planned 20,000 / 12,000) | size check ≤ 1.5 × limit | 43,056 | 14,314 | synthesis |
| Placed cells (planned about 92,000 in all) | – | 50,184 each | 22,498 own, 223,234 in all | r03, r04 |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | – | specification |
| Utilization at the floorplan | 54% / 52% | 53.87% | 51.79% | r02 |
| Outline | top about 2:1 | 969.6 × 1,440.2 µm | 4,090 × 2,094 µm, 1.95:1 | r02 |
| Channels between lanes | ≤ 40 µm | – | 39.84 µm | r02 |

The rates of the other burst shapes are in `doc/rates.rst` and measured by the
top testbench: depth 1 gives 1.000, depth 5 1.998, and an 8160-byte burst
followed by a 1020-byte one 1.491 bytes a cycle. These shapes stay below two
bytes a cycle, as the specification states.

## Status

Closed: the specification and interface, the reference model, the RTL of both
levels at full size, both testbenches (every run passes, the top one with a
cycle comparison against the model), coverage and mutants at both levels,
constraints of both modes, the flow from RTL to GDS at both levels with scan
chains, clock trees and routed lane views, the lane's sign-off, and the
project's own checks, each written and seen to fail on a bad input (four-state
reset run, scan shift through every chain, flat timing, TopMetal2 spacing,
clock-pin slew, floorplan and scan targets).

Open, each in `signoff/pending` with its figure:

- top setup, −0.537 ns on the configuration lookup into the input stage;
- top slew and load on 25 data pins of the buffer SRAMs;
- top clock-pin slew of 243.6 ps at typical behind the burst queue's clock gates;
- the top's entry in `runs/signoff.csv`, which waits for its pass.

- the project's clock-pin slew check on the routed top, 29 pins over its
  0.25 ns clock-path limit (the lane passes);
- flat timing across the levels, run only on an earlier extraction of the top.

The three sign-off misses are for an ECO stage on the routed top. A first
attempt (run r05, `flow/fec_top.eco.tcl`, not yet a make stage) placed its
fixes but did not route. On the final netlists the four-state run passes at
both levels and the TopMetal2 spacing check passes on the top's GDS. The RTL is
not frozen.

The planned sizes of the requirements are 20,000 lane cells, 12,000 top cells
and about 92,000 placed cells in all. The locked limits carry 40,000 and
24,000. The lane came out at 43,056 logic cells and 50,184 placed cells because
its key equation is inversionless with erasures (`doc/floorplan.rst`, Outlines
from the first synthesis), so the block holds about 223,000 placed cells, over
twice the customer's figure. CHIEN_POSITIONS stays at 4, the smallest value
that keeps three trials.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and is not
committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants at both levels, the lane flow through global placement with its scan shift, early constraint checks, the floorplan check and the project's own checks |
| `make signoff` | every level from the RTL to GDS, then `signoff` at both levels and the project's own checks on the final netlists (hours; never run it with `-n`) |
| `make lane-final lane-abstract top-final` | both levels to routed databases and GDS |
| `make check-kit` | the withdrawn 2048x64 SRAM must fail to link |

Documents are in `doc/` (start with `doc/index.rst`), run records in `runs/`.
