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

The routed tile (run1 on the RTL of `c96a27c`, its ECO stage run again
with the flip-flop skew repair of `3111978`, drawn from its GDS by
`make tile-final-picture`, M3 to M6): register file in the middle,
multipliers west and east, control and accumulators along the north pin
edge, supply straps on M6.

![routed top](doc/pictures/sct_top_routed.png)

The routed top (final-21: route-3 of the top and the eleven ECO rounds,
drawn from its GDS with the tiles merged in, M3 to M7 and the M9 straps,
by `make top-picture`): 16 tiles in four rows with 11.9 um channels, the
spine between the second and third rows, the SRAM column in the
south-west slot, and the north-east corner left for the keep-out and the
ring node.

**Status.** Not signed off. The design is signed off when one `make
signoff` from a clean checkout gives `SIGNOFF PASS` at both levels and the
project's scripts pass; that has not happened. Each miss stands as a row in
`signoff/pending`:

- `make-signoff`: no signed-off top here carries the ring-reset mends of
  `c96a27c`. The last top that finished and passed `signoff` here
  (final-20 and final-21) is built on the RTL of `fef1a89`, and the
  top's figures and picture in this README are of it. The tile on the
  mended RTL is signed off (signoff-6, signoff-7). run4, a clean `make
  signoff` in a clone brought to `3582de1` before the top's stages,
  built the tile again with the same figures and the top through its
  detailed route (0 markers) and its first ECO round; the make was
  stopped with the session in round 2 (`eco2.tcl`). The top's remaining rounds,
  its finishing, views and sign-off, the project's scripts on it and
  `make handoff` have not run here on the mended RTL
  (`runs/ring_reset.rst`).
- `sct_top:clocks:slew/*/TT`: a clean `make signoff` of `143a2ae`, run to
  its end on two other machines (their build folders and logs are not
  here), failed the top's sign-off on clock-pin slew at TT, besides the
  items that the other rows cover: 70.374 ps against 60 at
  `resets/tile_ring_rst_n[1]$_DFF_P_/CLK`, 1 of 5,655 pins, in `func`
  and `shift`. The first ECO round now buffers each clock pin over 60 ps
  at TT even when it finds nothing else to repair (in run4 it buffered
  one, `resets/tile_ring_rst_n[10]`, 79.5 ps), and a last round
  (`eco13.tcl`) buffers each clock pin over 54 ps after the rounds
  between; that last round has not run on a top database.
- `flat-timing`: FLAT TIMING FAIL, -33.9 ps at SS on input-port budgets
  (DR-11: the tiles' flip-flops are clocked 45.0 ps after the top's
  registers; flat run of final-21).
- `block-flop-skew`: 207.0 ps flop to flop across the block against the
  plan's 50 ps.

The tile's figures below come from run1 on the RTL of `c96a27c` (run2
and signoff-7 gave the same); the top's from final-21, on the RTL of
`fef1a89`. Each row names its run.

## Targets and measured figures

Tile figures come from run1's tile (`make signoff` on a clean clone of
`c96a27c`, flow scripts as at `cfadd27` up to the route and as at
`3111978` from the ECO stage on) and its recorded sign-off run signoff-6,
made from the project root on `3111978`.
Top figures come from final-21 and its whole sign-off run on the tile
views written with wires. The top's timing figures rest on the SRAM's
typical-only view (the platform's `fakeram_256x64` Liberty, 0.7 V and 25 C
only, loaded at SS and FF with a doubled derate, as the top's SDC says), so
on the paths to and from the SRAMs they are estimates. The top's flow scripts are those committed at
`5fe6933` to the route, at `835bae4` for extraction and finishing, at
`c506193` for the first ECO round, at `b5c0def` for the second, at
`26204bf` for the third, at `c64e336` for the fourth and fifth (the
fourth's run eco4-5 read the script of that commit but for two comment
lines), at `0ecccd2` for the sixth and seventh (whose runs read those
scripts but for the comment lines that say what the detailed router
moved), at `e9f5308` for the eighth and ninth, at `a13dcba` for the
tenth and at `ee6c2e6` for the eleventh (whose run eco11-1 read the
script of that commit but for the order of its closing report; run1's
round 11 ran the script of `bbfff26`); the
views at `a2fd499`. A row that names an older run says so (records in
`runs/`). Placement figures use estimated parasitics and ideal clocks,
with the functional SDC.

| target | required | measured | run |
|---|---|---|---|
| throughput, pairs per cycle per tile | 1.0 cycle a pair | 1.0 (`bench_pair_cycles`, tile and top) | tile signoff-6, signoff of final-21 |
| challenge to every tile's multiplier operand | at most 4 cycles | 4, asserted in RTL | `make check-assertions` |
| last tile accumulate to `rsum_` port | at most 7 cycles | 7, asserted in RTL | `make check-assertions` |
| register-file read, address to operand register | 1 cycle | 1, asserted in RTL and checked by the tile bench's `ps_` timing | tile bench |
| tile size | about 26,000 cells | 26,027 at synthesis (signoff's count), 30,358 logic cells routed with scan, tree, skew and timing repair (`ENTRIES` = 32) | tile signoff-6, `make physical-tile` on run1's tile |
| top's own logic | about 13,000 cells | 31,107 at synthesis, 49,472 routed with scan, tree, repair and ECO | top synth-1, final-21 |
| core clock at SS, 5% OCV, 30 ps setup uncertainty | WNS >= 0 | tile +3.9 ps, top +10.0 ps (an estimate on SRAM paths), met in those sign-off runs; flat run +0.7 ps across tile boundaries, and -33.9 ps on input ports, whose budgets the flat run places 45 ps later (DR-11) | tile signoff-6, signoff of final-21, flat run of final-21 |
| hold at FF, 8 ps uncertainty | >= 0 | tile +4.8 ps, top +5.0 ps in both modes at every corner (an estimate on SRAM paths), met in those sign-off runs; flat run met in both modes: +13.4 ps at SS and +4.6 ps at FF (inside the tiles in shift +36.3 / +12.4 ps, with the tile SDC's shift exceptions applied to each tile; -124.7 ps without them on final-20) | tile signoff-6, signoff of final-21, flat run of final-21 |
| tile flip-flop skew | 30 ps (plan) | 29.2 ps at SS (273.0 to 302.2 ps) and 21.6 ps at FF in `func`, met: the ECO stage's skew repair put a buffer ahead of 22 clock gates and a delay cell at 42 flip-flops (67.9 ps on the routed tile before it) | run1's tile, the flow's final report |
| top balanced to the tiles' flip-flops (DR-11) | equal means | tile flip-flops 45.0 ps later than the top's on average at SS, missed: the tree was balanced on views without wires (0.2 ps apart on those at cts-6); -4.2 ps at the tree of a rebuild on the corrected views (placement parasitics) | flat run of final-21, top cts-6, rebuild cts |
| clock skew flop to flop across the block | 50 ps (plan) | missed: at SS (late arrival) the top's own 5,425 flip-flops on `clk` spread over 207.0 ps (630.7 to 837.7 ps; 1st to 99th percentile 659.8 to 763.3 ps) and the tiles' 55,392 over 101.9 ps; at FF 153.8 and 97.7 ps. The widest groups at the top are the adder tree's registers (630.7 to 772.3 ps) and the reset registers (to 837.7 ps) | flat run of final-21 |
| port register skew, top | 50 ps | within 50 ps at SS, TT and FF, met | signoff of final-21 |
| clock-pin slew at TT | 60 ps | every pin within 60 ps on final-21, met; 70.374 ps at one of 5,655 pins in the clean make of `143a2ae` on the mended RTL, missed | signoff of final-21; sign-off of `make signoff` of `143a2ae` on two other machines |
| slew at every pin, each corner | 320 ps (the views' limit) | met at both levels | signoff of final-21, tile signoff-6 |
| SLVT share, each level | at most 35% | tile 0.2% of cells (0.2% of area), top 2.88% (3.43% of area) of cells | `make physical-tile` on run1's tile, `make physical-top` on final-21 |
| tile utilisation, shape | 58%, near square | 63.7% of the free area routed, 80.9 x 80.9 um die | `make physical-tile` on run1's tile |
| top outline, channels | about 1.2:1, channels at most 12 um | 464.0 x 394.3 um (1.18:1), 11.9 um channels | top place-10 |
| static IR drop | 3% per rail over both levels (shares 0.5% tile, 2.5% top) | tile 0.213% / 0.183% (run1's tile, signoff-6), top 1.41% / 1.91% (VDD / VSS; final-21, signoff of final-21), M8 and M9 straps every 10 um; `make check-ir-sum` gave IR SUM PASS, 1.63% / 2.14%, on signoff-4's tile and final-21 and has not run on signoff-6's tile | tile signoff-6, signoff of final-21 |
| coverage, lines and branches | 90% | tile 99.2% / 99.3%, top 99.6% / 99.1% | signoff coverage, `make check-function` on the RTL of `c96a27c` |
| mutants, all and control | 26 of 30, 14 of 20 | tile 26 / 19, top 27 / 19 | signoff mutants, `make check-function` on the RTL of `c96a27c` |
| scan chains | 8 per tile, 4 own at the top | tile: 8 chains (7 x 439, 436; run1); top: 12 chains (7 x 7,024, 6,944, 4 x 1,404); all flush in the final netlists (top: final-21, 12 of 12) | `make scan-final-tile` on run1's tile, `scan-final-top` |
| routing, DRC, LVS | clean | clean at both levels (the top's DRC deck runs on 376 of the die's 1,880 windows, drawn by signoff) | tile signoff-6, signoff of final-21 |
| power | | tile 3.78 mW, top 98.38 mW with its 16 tiles, functional workload at TT (the SRAMs' share from their typical-only view, an estimate) | tile signoff-6, signoff of final-21 |
| keep-out | no cells, no wiring below M6 | empty (no cell, no M1 to M5 wire or strap) | `make physical-top` on final-21 |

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
  `SYNTHESIS`, which hides the second change. `c96a27c` mends the ring
  nodes' reset at both levels: the beat count is kept through `ring_rst_n`
  (a node had counted the next valid beat as beat 0 wherever the host was
  in its packet), `ring_out` restarts at a beat 0, and no packet is served
  until a register copy taken after the ring reset has crossed (copies from
  before the reset had been served); the top bench's `registers` run tests
  both (it fails on the RTL before the mends).
- Latency report (`make latency-report`, in CI): challenge 4 cycles, round
  sum 7 cycles, merge words at most 54 cycles after the last challenge at
  T = 16, measured in RTL simulation of every top bench run by a probe in
  the bench; it fails on smaller budgets (`make latency-selftest`).
- Constraints for the `func` and `shift` modes at both levels, with the tile's
  port budgets derived from the top's paths; `signoff --early` passes at both
  levels. In shift, the tile's SDC takes the hold check from the other
  clock off the D inputs of the status crossing's synchroniser first stages
  (plain flip-flops on no chain) and destination data registers (scan
  flip-flops, which take SI while `scan_en` is 1); the chains' own
  crossings, through the lockup latches into SI, keep theirs
  (`runs/tile_signoff.rst`, signoff-4). These are exceptions between the
  two clocks; the argument for them is the cells' types and the chain
  lists, not a formal proof.
- `make handoff` collects under `build/handoff/`, one folder a level: GDS,
  LEF, Liberty at SS, TT and FF (the top's written from its routed database
  and wires one corner a session, on the tile views of the same corner),
  netlist, SPEF, the SDC of each mode, the final Vt mix of each level and,
  with the top, the latency report.

- The tile on the RTL of `c96a27c`, built by run1 (`make signoff` on a
  clean clone of that commit, its ECO stage run again with the flip-flop
  skew repair): routed to GDS with 0 markers, `SIGNOFF PASS` in its
  recorded sign-off run signoff-6 (`runs/ring_reset.rst`),
  PHYSICAL REPORT PASS and SCAN PASS (8 of 8 chains) on its final
  database. Its views (LEF, and Liberty at SS, TT and FF, each written in
  a session of its own from the SDC without driving cells) are written
  from the routed wires; their input pins carry their routed net's
  capacitance and a 320 ps slew limit (`scripts/view_pins.py`). The
  tile's outline is fixed at an 80.894 um square in its configuration.

Built on the RTL of `fef1a89`, before the ring-reset mends (records in
`runs/`), and not rebuilt by the committed flow:

- The tile of route-2, with `SIGNOFF PASS` in signoff-4; run1's tile
  replaces it.
- The top, routed to GDS with no routing violation (route-3, 11.9 um
  channels), then eleven ECO rounds (`runs/top_route.rst`), with
  `SIGNOFF PASS` on final-20 and final-21 (recorded), gate-level
  simulation of the top (24 runs) passing inside those runs.
- The project scripts, run on final-21, each seen to fail on a bad input:
  flat timing with a stitched SPEF and the tile SDC's pin exceptions
  applied to each tile instance (FLAT TIMING FAIL on one item, -33.9 ps at SS on input-port budgets, DR-11 below), scan flush of the final
  netlists (SCAN PASS, 12 of 12 chains), keep-out, utilisation and Vt mix
  (PHYSICAL REPORT PASS), supply feed points, IR sum over both levels
  (IR SUM PASS, 1.63% / 2.14%), four-state reset check.

Open:

- `make signoff` from a clean checkout, on the RTL of `c96a27c`: the
  tile is signed off (signoff-6, signoff-7); run4's make stopped in the
  top's ECO rounds (Status above); until both levels and the scripts
  have passed, nothing is signed off. A clean make of `143a2ae` on two
  other machines built it to the end and missed clock-pin slew at TT on
  one pin (Status above). The top
  will not give final-21: the eleven ECO rounds were each chosen on the
  previous round's results of the earlier build, so they find other work
  or none (rounds six, seven, eight and ten pass their database on
  unchanged when they find nothing to do, and round ten takes back a
  buffer that would break hold). Round 12 (`eco4.tcl` again) is the stage
  that waits on the content of the tile's timing views, so a tile change
  that keeps its abstract re-times the top there without a new tree.
  Every round that routes does so through `eco_detailed_route`
  (`eco_route.tcl`), which routes again the net of a pin without access
  (DRT-1231); a round whose route ends with markers is routed again in a
  session of its own (`eco_reroute.tcl`), and markers left there stop the
  make. Round 13 (`eco13.tcl`), the last, gives a buffer of its own to
  each clock pin of a register, latch or clock gate over 54 ps of slew at
  TT on its extracted wires, since the rounds between the first and it
  route clock nets again without looking at clock slew, and a delay cell
  at the input of such a register whose hold at FF falls under 5 ps with
  its buffer (tried on run4's routed tile with a lowered want; the
  trial's route ended with markers for the reroute session, which the
  trial did not run); the first round
  goes on to its clock mend whenever a clock pin reads over 60 ps, even
  with nothing else to repair. The first round's mend has run on run4's
  top; round 13 has not run on a top database.
- DR-11: in the flat run of final-21 the tiles' flip-flops are clocked
  45.0 ps after the top's registers at SS on average, where the tree's
  balance step had them 0.2 ps apart at cts-6: that step read the tiles'
  insertion from the tile views without wires. A rebuild's tree on the
  corrected views put them -4.2 ps apart on placement parasitics; the
  clean clone's rebuild, on those views too, balanced them at its tree
  (-0.2 ps) and read +45.4 ps once routed, before its ECO rounds (flat
  run: +37.8 ps early, +45.2 ps late). The cause, traced stage by stage
  (`make top-clock-probe`, `runs/top_route.rst`): the tiles' side of the
  top's tree starts with a 121 um trunk into the spine's centre and ends
  in branch wires of 100 to 150 um, which run up to 31 ps a net slower
  once routed than the M5 estimate that the balance step reads, while the
  registers' side is a chain of delay buffers with short wires. The
  balance has to be judged on routed wires; that is not done yet. The
  root's tile half also clocks 1,818 of the top's flip-flops, so delaying
  the register tree alone breaks hold into them (a what-if on final-21:
  gap +51.0 -> +21.8 ps, hold at FF +5.0 -> -17.6 ps without OCV). The offset also moves the flat
  run's input-port budgets, which the SDC places at the mean clock arrival
  of all registers: the flat run reads -33.9 ps on `lko_ready` into
  the link output's clock gate, which the hierarchical sign-off passes.
- The block's flop-to-flop skew in the flat run, against the plan's 50 ps:
  the top's own flip-flops spread over 207.0 ps at SS and the tiles' over
  101.9 ps (final-21). The top's tree was built for sign-off's checks,
  which judge the port registers (within 50 ps, met) and setup and hold
  (met); no step of the flow holds the top's registers among
  themselves to the plan's figure, and several ECO rounds moved clock
  pins on purpose (a branch for the challenge's registers, delay buffers
  at four adder-tree registers).
- Build time: a clean `make signoff` takes longer than one working
  session on the machines it has run on. run3's machine took 2 h 6 min
  for the tile's detailed route on 6 threads (62 minutes on run2's), and
  the tile's ECO stage routes the whole tile again; run2's top took 47
  minutes for its detailed route on 12 threads and run4's 1 h 48 min,
  whose first ECO round took about 2 h with its extraction, retry and
  reroute session, and each of the top's
  thirteen ECO rounds that finds work runs the detailed router over the whole top again
  (16 to 93 minutes a round in the records of the earlier top). The make goes on from the stages it has
  finished only while its build folder is kept; every stage waits on the
  content of its inputs, not on their dates.
- Known weaknesses: hierarchical synthesis leaves four constant nets of 877
  loads in the tile's read multiplexers (about 3,500 gates of constant logic
  that flat synthesis would sweep; the back end gives each load its own tie
  cell). The top's own logic is well above its estimate. Five tile mutants
  and four top mutants of signoff's two draws survive that no test keeping
  to the interface reaches (listed with their reasons in
  `doc/verification.rst`). In shift mode OpenSTA passes no clock through a
  clock gate whose test enable is held at 1, so the flat run's shift figures
  leave the gated registers untimed (sign-off times them). The tile views'
  setup and hold figures are scalars taken at a sharp edge. Most of the
  top's hold buffers sit on scan paths between flip-flops of different
  leaves and on port inputs; the chains are stitched by placement, not by
  clock leaf. The spine's centre, where the tiles' partial sums meet the
  adder tree, is the top's routing limit. The round-sum output registers
  are in the spine, not in the south band as the plan has them. The top's
  setup margin is small (+10.0 ps at SS): the last paths run from the
  tiles into the adder tree, and four of their capture registers carry a
  delay buffer at the clock pin (tenth ECO round). The ECO rounds' own
  limits are listed in `runs/top_route.rst` (guides, lumped new nets, nets
  the detailed router moved that no round compares).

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
both benches again with the RTL's assertions enabled, the latency report and
its self-test, the four-state reset check, the tile's flow through global placement with the floorplan, scan and
constraint checks, the scan shift simulation, and `signoff run --early` at
both levels. Each project check has a self-test that shows it failing on a bad
input.

Outside CI, `make signoff` rebuilds the tile to GDS and its views, then the
top on them, writes the hand-off views of both levels under `build/handoff/`
(`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC
of each mode, the Vt mix of each level and the latency report), runs `signoff` at both levels and then the project's scripts:

| target | what it runs |
|---|---|
| `physical-tile`, `physical-top`, `physical-selftest` | keep-out empty of cells and of M1 to M5 wiring, utilisation, Vt mix (`scripts/physical_report.tcl`) |
| `check-ir-sum`, `check-ir-sum-selftest` | tile drop plus top drop per rail against 3% (`scripts/ir_sum.py`) |
| `ir-sources` | the feed points of both levels' `[power]` tables (`scripts/power_sources.py`) |
| `flat-timing`, `flat-timing-selftest` | both netlists, stitched SPEF, func and shift at SS and FF, the tile SDC's exceptions on tile pins applied to each tile instance, skew and insertion delay flop to flop (`scripts/flat_timing.py`, `scripts/spef_stitch.py`) |
| `scan-final-tile`, `scan-final-top`, `scan-final-selftest` | flush of every chain of the final netlists (`scripts/scan_shift.py`) |
| `check-xprop` | four-state reset simulation in Icarus |
| `latency-report`, `latency-selftest` | challenge, round-sum and merge latencies in RTL simulation of the top bench (`scripts/latency_report.sh`) |

The back-end stages run one at a time as `make tile-cts`, `tile-grt`,
`tile-route`, `tile-eco`, `tile-final`, `tile-final-views`, and `top-synth`,
`top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-eco`,
`top-eco2` to `top-eco13`, `top-final`, `top-views`. Each reruns only when the content of its inputs
changes.
`make top-clock-probe PROBE_DB=... PROBE_SPEF=...|none PROBE_PINS='...'`
prints the top's clock arrivals stage by stage on one database, with the
balance step's DR-11 figures (a diagnosis, not a check).
`make top-clock-whatif PROBE_DB=... PROBE_SPEF=... WHATIF_STEPS=N` times
the top with its register tree clocked N delay buffers later, in one
session without routing (a diagnosis, not a check).
`make top-clock-rcfit PROBE_DB=... PROBE_SPEF=... RC_SETTINGS='layer:M5 ...'`
compares the clock sinks' arrivals on extracted wires with the placement
estimate under each clock wire setting, tile pins and flip-flops apart
(a diagnosis, not a check). `python3 -m model.generate` rewrites the vectors, and
`python3 -m pytest model` runs the model's tests.
