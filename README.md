# Markdorf-SCT

Markdorf-SCT is the sumcheck aggregation block of a multi-chip proof
accelerator, built in ASAP7 for a 1.0 GHz core clock. It runs the local rounds
of a degree-2 product sumcheck over two multilinear tables in the Mersenne-31
field. One logic-only tile (`sct_tile`), with a 64-entry register file and two
pipelined modular multipliers, is hardened once and placed 16 times under a
control top (`sct_top`) that holds the link interface, a 256 x 256-bit SRAM
buffer made of four `fakeram_256x64` macros, the round sequencer, the adder
tree, the challenge broadcast and the merge path. A register ring on its own
250 MHz clock reaches the status and control registers of every tile and of
the top.

![placed tile](doc/pictures/sct_tile_placed.png)

The placed tile (run place-5): register file in the middle (blue),
multipliers west and east, control and accumulators along the north pin edge.
The placed top, with its 16 tile slots, spine, SRAM column, north-east
keep-out and south band, is in `doc/pictures/sct_top_placed.png`.

**The design is not signed off.** Both levels have complete RTL that passes
its testbenches bit-exactly, and both are placed at full size on their
designed floorplans with slow-corner timing within 15 ps of the 1.0 ns
period. Clock trees, routing, GDS and the whole sign-off run of each level
are not done yet.

## Targets and measured figures

Figures come from commit `4aeaaf7` and the runs named beside them (records
in `runs/`). Placement figures use estimated parasitics and ideal clocks,
with the functional SDC.

| target | required | measured | run |
|---|---|---|---|
| throughput, pairs per cycle per tile | 1.0 cycle a pair | 1.0 (`bench_pair_cycles`, tile and top) | signoff bench, both levels |
| challenge to every tile's multiplier operand | at most 4 cycles | 4, asserted in RTL | `make check-assertions` |
| last tile accumulate to `rsum_` port | at most 7 cycles | 7, asserted in RTL | `make check-assertions` |
| register-file read, address to operand register | 1 cycle | 1, asserted in RTL and checked by the tile bench's `ps_` timing | tile bench |
| tile size | about 26,000 cells | 26,400 at synthesis, 26,106 placed (`ENTRIES` = 32) | tile synth-1, place-5 |
| top's own logic | about 13,000 cells | 31,107 at synthesis, 34,495 placed | top synth-1, place-7 |
| core clock at SS, 5% OCV, 30 ps setup uncertainty | WNS >= 0 | tile +22.4 ps, top -13.3 ps at placement | tile place-5, top place-7 |
| hold at FF, 8 ps uncertainty | >= 0 | tile -1.5 ps, top -11.5 ps at placement, before the tree | tile place-5, top place-7 |
| SLVT share, each level | at most 35% | tile 0.0%, top 0.6% | place-5, place-7 |
| tile utilisation, shape | 58%, near square | 58%, 80.9 x 80.9 um die | place-5 |
| top outline, channels | about 1.2:1, channels at most 12 um | 454.6 x 388.7 um (1.17:1), 10 um channels | top place-7 |
| coverage, lines and branches | 90% | tile 99.1% / 99.2%, top 99.5% / 99.1% | signoff coverage |
| mutants, all and control | 26 of 30, 14 of 20 | tile 26 / 19, top 27 / 18 | signoff mutants |
| scan chains | 8 per tile, 4 own at the top | tile 8 chains of 439 and 434 flops, all shifting; top chains 8 to 11 stitched (5,582 flops), not yet simulated | `scripts/scan_shift.py`, top place-7 |
| IR drop, clock skew, routing, DRC, LVS, power | see the specification | not run yet | |

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  design review table (`doc/design_review.rst`), integration notes.
- Python reference model with 154 pytest cases, and the vector generator.
- RTL of both levels, and self-checking testbenches for both levels written
  from the specification, passing every run bit-exactly; coverage and mutants
  above their bars; latency assertions checked in every bench run.
- Constraints for the `func` and `shift` modes at both levels, with the tile's
  port budgets derived from the top's paths; `signoff --early` passes at both
  levels.
- Both levels through synthesis, scan insertion, floorplan and placement at
  full size.

Open:

- Clock trees, routing and GDS of both levels, the tile's final views, and a
  whole sign-off run of each level. The tile's clock tree and routing have
  been run once (`runs/tile_clock_tree.rst`), not yet signed off.
- Flat timing across the hierarchy, the IR-drop sum of both levels, the
  keep-out check on the routed top, gate-level and scan simulation of the
  final netlists, `make signoff`.
- Known weaknesses: hierarchical synthesis leaves four constant nets of 877
  loads in the tile's read multiplexers (about 3,500 gates of constant logic
  that flat synthesis would sweep; the back end gives each load its own tie
  cell for now). The top's own logic is well above its estimate. Four tile
  mutants survive that no test keeping to the interface reaches (listed in
  `doc/verification.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sct_pkg.sv` holds the shared constants |
| `models/` | simulation model of the SRAM macro |
| `tb/` | testbenches (`sct_tile_tb`, `sct_top_tb`) and the four-state reset bench |
| `model/` | Python reference model, its tests, and the vector generator |
| `tests/cases/` | generated vectors and the project's own bad inputs for its checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`flow/lib/`) and per-block settings, floorplan, clock and ECO scripts |
| `designs/`, `signoff/` | sign-off descriptions and configurations; the `*.limits.toml` files are the specification's limits and are not edited here |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt mix, scan shift, four-state, assertions) |
| `runs/` | table of runs and the records of runs that decided something |
| `doc/` | specification, interface, review, verification plan, integration notes |

## Tools

The flow uses the installed tools: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with its built-in slang front end, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `signoff`, the project's sign-off
command, which judges every level. Only a `SIGNOFF PASS` from `signoff` counts
as signed off.

## Commands

The test command, run by CI:

    make check

It runs the model tests and checks that the vectors are current, both benches
with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`,
both benches again with the RTL's assertions enabled, the four-state reset
check, the tile's flow through global placement with the floorplan, scan and
constraint checks, the scan shift simulation, and `signoff run --early` at
both levels. Each project check has a self-test that shows it failing on a bad
input.

Other targets: `make tile-synth`, `tile-floorplan`, `tile-place`,
`tile-views`, `tile-picture`, `tile-check`, `top-synth`, `top-floorplan`.
`python3 -m model.generate` rewrites the vectors, and `python3 -m pytest model`
runs the model's tests.
