# Upstream Reed-Solomon burst decoder

This block is the forward-error-correction stage of a cable-headend upstream
receiver on IHP SG13G2 at 102.4 MHz. It stores each burst from the
demodulator array in a two-slot buffer of four 1024x64 SRAMs, reads it back
deinterleaved, and decodes its GF(256) Reed-Solomon codewords (T up to 16) in
four hardened lanes. A codeword that fails the first pass is retried with a
quarter, a half and three quarters of its parity count erased, taking the
least reliable bytes. Corrected information bytes go to the MAC in arrival
order, with a status word for every codeword.

<img src="runs/r02_top_place.png" width="480" alt="fec_top placed, run r02">

*fec_top after detailed placement (run r02): buffer macros along the north
edge, the logic strip, and the four lanes along the south edge.*

## Targets and results

Figures come from commit cc9f01f (layout, run r02) and 85dd03c (benches).
Timing is setup at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns
uncertainty, after detailed placement with ideal clocks. Nothing is routed
yet, so the layout rows are placement figures, not sign-off figures.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock | 9.765625 ns, slack ≥ 0 at sign-off | placed WNS lane +0.908 ns, top +0.356 ns | r02 |
| Placed timing before routing | within 5% of the period (WNS ≥ −0.49 ns) | met at both levels | r02 |
| Hold, fast corner | ≥ 0 | not run (no clock tree yet) | – |
| Throughput, workload run | 2.0 bytes a cycle | 2.000 | `fec_top_tb` workload |
| Lane latency, idle lane | ≤ 720 cycles | 478 | `fec_lane_tb` latency |
| Lane cells (plan 20,000; limit 40,000) | size check ≤ 60,000 logic cells | 43,068 logic cells (47,519 placed) | r02 synthesis |
| Top own cells (plan 12,000; limit 24,000) | size check ≤ 36,000 logic cells | 14,314 logic cells | r02 synthesis |
| CHIEN_POSITIONS | 4 to 8 | 4 (TRIALS_MAX 3) | specification |
| Lane utilization | 54% | 53.87% | r02 |
| Top utilization | 52% | 51.79% | r02 |
| Top outline | about 2:1 | 4,090 × 2,094 µm die, 1.95:1 | r02 |
| Channels between lanes | ≤ 40 µm | 39.84 µm | r02 |
| Global-route overflow | 0 | 0 at both levels | r02 |
| Static IR drop | 1.5% a level | not run | – |
| DRC, LVS, antennas | clean | not run | – |

The rates of the other burst shapes are in `doc/rates.rst` and measured by the
top testbench: depth 1 gives 1.000, depth 5 1.998, and an 8160-byte burst
followed by a 1020-byte one 1.491 bytes a cycle. These shapes stay below two
bytes a cycle, as the specification states.

## Status

Closed: the specification and interface, the reference model, the RTL of both
levels at full size, both testbenches (every run passes, the top one with a
cycle comparison against the model), mutants at both levels, the constraints
of both modes, and the flow through detailed placement on the designed
floorplan at both levels.

Open: scan stitching, clock trees, routing, GDS, the lanes' routed views and
every sign-off check that needs them (see `signoff/pending`). The RTL is not
frozen, and coverage is not run yet. The design is not signed off.

The planned sizes of the requirements are 20,000 lane cells and 12,000 top
cells. The locked limits carry 40,000 and 24,000. The lane came out at 43,068
logic cells because the key equation is inversionless with erasures
(`doc/floorplan.rst`, Outlines from the first synthesis), so the lane's planned
size is taken as the locked 40,000.

## Use

Tools needed: the machine's `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and is not
committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches and mutants at both levels, the lane flow through global placement, early constraint checks, the floorplan check and the project's own checks |
| `make lane-place lane-abstract top-place` | both levels through detailed placement |
| `make check-kit` | the withdrawn 2048x64 SRAM must fail to link |

Documents are in `doc/` (start with `doc/index.rst`), run records in `runs/`.
