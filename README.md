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

![routed tile](doc/pictures/sct_tile_routed.png)

The routed tile (route-2, drawn from its GDS, M3 to M6): register file in the
middle, multipliers west and east, control and accumulators along the north
pin edge, supply straps on M6.

![routed top](doc/pictures/sct_top_routed.png)

The routed top (route-1 of the top, from its GDS with the tiles merged in,
M3 to M7 and the M9 straps): 16 tiles in four rows, the spine between the
second and third rows, the SRAM column in the south-west slot, and the
north-east corner left for the keep-out and the ring node.

**Status.** The tile is signed off: `signoff run signoff/sct_tile.toml`
ends `SIGNOFF PASS` on the routed tile (run signoff-2, the layout of commit
`d44422e` with the RTL of commit `fef1a89`, recorded in
`runs/signoff.csv`). The top's last whole sign-off run is still the first
one, on route-1 (`runs/top_signoff.rst`): DRC, LVS, routing, IR, power,
crossings and levels pass, and every miss stands in `signoff/pending` with
its figure. Its flat timing showed the top 629 ps short on the `ld_`
broadcast, because the tile's views gave each input pin only its gate. A
second top is being built on corrected views and clock steps (place-9 to
route-2, `runs/top_route.rst`). It met timing after its tree on placement
parasitics, but the spine's centre stays over capacity in global routing,
and on global-route parasitics it reads -318 ps of setup and -97 ps of hold
with no repair possible at that stage in this session. Its detailed route
(route-2), started anyway to measure its layout, IR drop and balance, was
stopped after 86 minutes with 8,984 markers left and falling slowly. It has
no sign-off run, so none of the top's misses is closed by a sign-off run.

## Targets and measured figures

Tile figures come from the routed tile of commit `d44422e` and its sign-off
run signoff-2 (RTL of `fef1a89`); top figures from route-1 of the top and its
first sign-off run, made with the flow scripts as committed at `defda90`,
unless the row names a run of the second top (place-9, cts-5), made with
the scripts as committed at `cef0db0` (records in `runs/`). Placement figures use estimated parasitics and ideal clocks, with the
functional SDC.

| target | required | measured | run |
|---|---|---|---|
| throughput, pairs per cycle per tile | 1.0 cycle a pair | 1.0 (`bench_pair_cycles`, tile and top) | signoff bench, both levels |
| challenge to every tile's multiplier operand | at most 4 cycles | 4, asserted in RTL | `make check-assertions` |
| last tile accumulate to `rsum_` port | at most 7 cycles | 7, asserted in RTL | `make check-assertions` |
| register-file read, address to operand register | 1 cycle | 1, asserted in RTL and checked by the tile bench's `ps_` timing | tile bench |
| tile size | about 26,000 cells | 26,400 at synthesis, 33,385 routed with scan, tree and repair (`ENTRIES` = 32) | tile synth-1, signoff-1 |
| top's own logic | about 13,000 cells | 31,107 at synthesis, 46,429 routed with scan, tree and repair | top synth-1, route-1 |
| core clock at SS, 5% OCV, 30 ps setup uncertainty | WNS >= 0 | tile +17.5 ps signed off; top -98.0 ps with the tile views, -629 ps flat; second top +22.2 ps after its tree (placement parasitics, sign-off SDC) | tile signoff-2, top signoff-1, flat run, top cts-5 |
| hold at FF, 8 ps uncertainty | >= 0 | tile +3.7 ps signed off (worst mode); top -30.7 ps, -56.3 ps flat; second top -0.9 ps after its tree | tile signoff-2, top signoff-1, flat run, top cts-5 |
| tile flip-flop skew | 30 ps (plan) | 42.7 ps at SS alone, 40.3 ps in the flat run, missed | tile route-2, flat run |
| top balanced to the tiles' flip-flops (DR-11) | equal means | tile flip-flops 92 ps later than the top's on average at SS, missed; second top -6.5 ps (clk) and within 12 ps (ring_clk) after its tree, from the views' insertion on placement parasitics, not yet measured flat | flat run, top cts-5 |
| port register skew, top | 50 ps | 108 ps at SS, missed; second top 40 ps worst at SS after its tree (placement parasitics) | top signoff-1, top cts-5 |
| SLVT share, each level | at most 35% | tile 0.3% of cells, top 2.0% | tile signoff-2, `make physical-top` |
| tile utilisation, shape | 58%, near square | 65.4% routed (58% placed), 80.9 x 80.9 um die | tile route-2 |
| top outline, channels | about 1.2:1, channels at most 12 um | 464.0 x 394.3 um (1.18:1), 11.9 um channels | top place-10 |
| static IR drop | 3% per rail over both levels (shares 0.5% tile, 2.5% top) | tile 0.219% / 0.231%, top 2.26% / 2.91% (VDD / VSS); sum 2.48% / 3.14%, VSS missed; the second top has M8 and M9 straps every 10 um instead of 20, not yet measured | tile signoff-2, top signoff-1, `make check-ir-sum` |
| coverage, lines and branches | 90% | tile 99.1% / 99.2%, top 99.5% / 99.1% | signoff coverage |
| mutants, all and control | 26 of 30, 14 of 20 | tile 26 / 19, top 27 / 18 | signoff mutants |
| scan chains | 8 per tile, 4 own at the top | tile: 8 chains (7 x 439, 434); top: 12 chains (7 x 7,024, 6,944, 4 x 1,404); all flush in the final netlists | `make scan-final-tile`, `scan-final-top` |
| routing, DRC, LVS | clean | clean at both levels | tile signoff-2, top signoff-1 |
| power | | tile 3.50 mW, top 97.45 mW with its 16 tiles, functional workload at TT | tile signoff-2, top signoff-1 |
| keep-out | no cells, no wiring below M6 | empty | `make physical-top` |

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  design review table (`doc/design_review.rst`), integration notes.
- Python reference model with 154 pytest cases, and the vector generator.
- RTL of both levels, and self-checking testbenches for both levels written
  from the specification, passing every run bit-exactly; coverage and mutants
  above their bars; latency assertions checked in every bench run.
- **RTL freeze at commit `d11fe0c`**. From there on, an RTL change needs a
  reason from a report, a review or a failing test, named in its commit
  message. Coverage and mutants run in CI at both levels. One change since:
  `fef1a89` puts the lockup latches of chain 7 between the tiles into the
  RTL (equiv and rtl of the top's first sign-off failed on the 15 tile
  inputs that the flow had rewired) and makes every RTL assertion wait for
  its module's first reset (gate-level simulation of the top stopped on a
  tile assertion from a random power-up state). Tile synthesis defines
  `SYNTHESIS`, which hides the second change, and the top's synthesised
  netlist differs from before only by the 15 latches.
- Constraints for the `func` and `shift` modes at both levels, with the tile's
  port budgets derived from the top's paths; `signoff --early` passes at both
  levels.
- The tile, routed to GDS with its views (LEF, and Liberty at SS, TT and FF,
  each written in a session of its own from the SDC without driving cells),
  signed off with `SIGNOFF PASS` and recorded (signoff-2). Its views'
  input pins carry their routed net's capacitance and a 320 ps slew limit
  (`scripts/view_pins.py`), which the timing model leaves out.
- Gate-level simulation of the top: all 24 runs pass on the synthesised
  netlist and on route-1's final netlist since the checks wait for reset.
- The top on the routed tile's views, routed to GDS with no routing
  violation (75 minutes of detailed routing), its keep-out empty and its
  twelve scan chains flushing in the final netlist; its first whole
  sign-off run is recorded.
- Hand-off views of both levels under `build/handoff/` (`make handoff`):
  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each
  mode; the top's Liberty written from its routed database one corner a
  session, on the tile views of the same corner.
- The project scripts: flat timing with a stitched SPEF, scan flush of the
  final netlists, keep-out, utilisation and Vt mix, supply feed points, IR
  sum, four-state reset check; each seen to fail on a bad input.

Open:

- Top timing. Route-1 with the tile views misses setup by 98 ps and hold
  by 31 ps, has 96 slew violations, and its port registers are 108 ps
  apart; flat timing shows the real miss as 629 ps on the `ld_` broadcast,
  whose drivers were sized for the tile pins' gates alone. The second top
  is built on the completed views (their pins' wire and slew limit), times
  and repairs at TT too, buffers each tile clock pin and the isolated clock
  sinks, balances the tiles' flip-flops with its registers and moves
  far-off port flip-flops to better leaves; after its tree it reads +22.2 ps
  setup, -0.9 ps hold and 40 ps port skew on placement parasitics. Its
  global route leaves the spine's centre over capacity for the detailed
  router (grt-9 to grt-13), which did not absorb it (route-2 stopped at
  8,984 markers after seven passes), and on global-route parasitics it reads
  -318.3 ps setup and -96.7 ps hold: the detours there move data and clock
  arrivals alike. No repair ran after global routing (the flow's own was
  too slow there, and each repair needs an incremental route that the
  overflow makes fail). The worst paths start at the challenge's port
  registers at the south edge, whose leaf hangs from the spine over a
  186 um wire: they are clocked 267 ps after the registers that take their
  data. The spine's centre, where the sixteen tiles' partial sums meet the
  adder tree, is over capacity; a trial with the spine 35 um high instead
  of 25 (exp-spine35) only moved the overflow to where the south band's
  trunk crosses the channel between the lower rows, and was worse on
  timing. A trial with every channel 11.9 um wide instead of 10 (die
  463.975 x 394.3 um, exp-ch12) routed globally with no overflow at all
  and read -279.7 ps setup and -90.6 ps hold there, so the repair after
  global routing can run on it; that floorplan, and a branch of the clock
  tree for the south band, are where the next top starts. It is not
  committed yet, because both levels' IR feed points follow the tiles'
  places and the tile's signed-off run would have to be made again.
- The repair of a routed top (`flow/sct_top/eco.tcl`, on by default) has
  only been tried on route-1, where its incremental global route had not
  finished after an hour; it now takes five rounds and allows overflow, and
  has not run since.
- DR-11: the tiles' flip-flops are 92 ps later than the top's in route-1's
  flat run; the second top's balance is not measured flat yet.
- IR sum on VSS: 3.14% against 3% on route-1 (top 2.91%); the second top
  doubles the M8 and M9 straps, not yet measured.
- equiv and rtl of the top: the lockup latches are in the RTL now; the
  rows in `signoff/pending` stay until a final netlist built from it is
  signed off.
- The top's sign-off run has no row in `runs/signoff.csv`: route-1's run was
  made without `--record`, and the second top's has not run.
- The tile's flip-flop skew, 42.7 ps at SS against the plan's 30 ps.
- `make signoff` is written (it now records both runs) and its stages have
  run one by one; it has not been run from a clean checkout.
- Known weaknesses: hierarchical synthesis leaves four constant nets of 877
  loads in the tile's read multiplexers (about 3,500 gates of constant logic
  that flat synthesis would sweep; the back end gives each load its own tie
  cell). The top's own logic is well above its estimate. Four tile mutants
  survive that no test keeping to the interface reaches (listed in
  `doc/verification.rst`). In shift mode OpenSTA passes no clock through a
  clock gate whose test enable is held at 1, so the flat run's shift figures
  leave the gated registers untimed (sign-off times them). The tile views'
  setup and hold figures are scalars taken at a sharp edge. Most of the
  top's hold buffers (6,670 after the second top's tree) sit on scan paths
  between flip-flops of different leaves; the chains are stitched by
  placement, not by clock leaf. The spine's centre, where the tiles'
  partial sums meet the adder tree, is the top's routing limit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sct_pkg.sv` holds the shared constants |
| `models/` | simulation model of the SRAM macro |
| `tb/` | testbenches (`sct_tile_tb`, `sct_top_tb`) and the four-state reset bench |
| `model/` | Python reference model, its tests, and the vector generator |
| `tests/cases/` | generated vectors and the project's own bad inputs for its checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`flow/lib/`) and per-block settings, floorplan, clock, route and ECO scripts |
| `mk/` | make stages: landing checks, each level's back end, the project's checks of final databases, `make signoff` |
| `designs/`, `signoff/` | sign-off descriptions and configurations; the `*.limits.toml` files are the specification's limits and are not edited here |
| `scripts/` | the project's own checks (floorplan and scan targets, Vt mix, scan shift, four-state, assertions, flat timing, SPEF stitching, keep-out and utilisation, supply feed points, IR sum) and the tile views' pin completion (`view_pins.py`) |
| `runs/` | table of runs, the records of runs that decided something, and `signoff.csv` |
| `doc/` | specification, interface, review, verification plan, integration notes, pictures |

## Tools

The flow uses the installed tools: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenSTA (`sta`), Yosys with its built-in slang front end,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `signoff`, the
project's sign-off command, which judges every level. Only a `SIGNOFF PASS`
from `signoff` counts as signed off.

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

Outside CI, `make signoff` rebuilds the tile to GDS and its views, then the
top on them, writes the hand-off views of both levels under `build/handoff/`
(`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC
of each mode), runs `signoff` at both levels and then the project's scripts:

| target | what it runs |
|---|---|
| `physical-tile`, `physical-top`, `physical-selftest` | keep-out empty of cells and of M1 to M5 wiring, utilisation, Vt mix (`scripts/physical_report.tcl`) |
| `check-ir-sum`, `check-ir-sum-selftest` | tile drop plus top drop per rail against 3% (`scripts/ir_sum.py`) |
| `ir-sources` | the feed points of both levels' `[power]` tables (`scripts/power_sources.py`) |
| `flat-timing`, `flat-timing-selftest` | both netlists, stitched SPEF, func and shift at SS and FF, skew and insertion delay flop to flop (`scripts/flat_timing.py`, `scripts/spef_stitch.py`) |
| `scan-final-tile`, `scan-final-top`, `scan-final-selftest` | flush of every chain of the final netlists (`scripts/scan_shift.py`) |
| `check-xprop` | four-state reset simulation in Icarus |

The back-end stages run one at a time as `make tile-cts`, `tile-grt`,
`tile-route`, `tile-eco`, `tile-final`, `tile-final-views`, and `top-synth`,
`top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`,
`top-final`, `top-views`. Each reruns only when the content of its inputs
changes. `python3 -m model.generate` rewrites the vectors, and
`python3 -m pytest model` runs the model's tests.
