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

The routed top (final-19: route-3 of the top and the ECO rounds eco-10,
eco2-3, eco3-1, eco4-5, eco5-2, eco6-1, eco7-1, eco8-1 and eco9-1, drawn
from its GDS with the tiles merged in, M3 to M7 and the M9 straps, by
`make top-picture`): 16 tiles in
four rows with 11.9 um channels, the spine between the second and third
rows, the SRAM column in the south-west slot, and the north-east corner
left for the keep-out and the ring node.

**Status.** The tile is signed off: `signoff run signoff/sct_tile.toml`
ends `SIGNOFF PASS` on the routed tile (run signoff-3, the layout of commit
`d44422e` with the RTL of commit `fef1a89` and the feed points of the top's
11.9 um channels, recorded in `runs/signoff.csv`). Its timing views were
wrong until commit `a2fd499`: `flow/sct_tile/views.tcl` extracted the
wires but the timer never read them, so every view of both levels was
written with wires of zero (the tile's clock-to-output arcs 41 to 93 ps
short at SS). The views are now written from the level's SPEF, and the
script stops on a driver left without parasitics (`runs/top_signoff.rst`,
"The tile views had no wires").

The top is not signed off. Its third build (channels of 11.9 um;
place-10, cts-6, grt-14, route-3, `runs/top_route.rst`) routes with no
violation, and nine ECO rounds mend what the extracted wires show:
eco-10 (tie cells, local buffers at two slow clock pins, setup by
threshold-voltage swaps, hold buffers beside their loads), eco2-3
(`flow/sct_top/eco2.tcl`: a clock branch of its own for the challenge's
port registers, hold buffers taken off their inputs, repeaters on long
nets), eco3-1 (`flow/sct_top/eco3.tcl`: the three nets that eco2's route
detoured, routed over their tiles on M7 in guides of their own), eco4-5
(`flow/sct_top/eco4.tcl`: 323 repeaters at the tiles' outputs, sizing
and threshold-voltage swaps, the changed nets routed by the detailed
router alone in guides taken from their old wires), eco5-2 (the same
script again on the fourth round's own extracted wires), eco6-1
(`flow/sct_top/eco6.tcl`: the long wires of the failing paths routed
again on M6 and M7 along their old course, hold buffers at three tile
`rst_n` inputs), eco7-1 (`flow/sct_top/eco7.tcl`: five paths per
endpoint, repeaters after weak drivers of long wires, more wires up),
eco8-1 (`flow/sct_top/eco8.tcl`: repeaters halfway along the old routes
of long wires) and eco9-1 (`eco4.tcl` again). The first three rounds
were made on the tile views without wires, the others on the corrected
views. A tenth round, eco10-1 (`flow/sct_top/eco10.tcl`: a BUFx2 delay
buffer at the clock pin of the four registers under 10 ps of setup whose
hold allowed it), gives final-20, whose whole sign-off run (`signoff run
signoff/sct_top.toml -j 9 --record`, recorded in `runs/signoff.csv`)
passes 28 checks with setup +10.0 ps at SS and hold +5.0 ps, and ends
`SIGNOFF FAIL` on one item only: the pending row for the setup miss of
final-19 matched nothing any more ("remove the row"). The row was then
removed (`signoff/pending` is gone); the slack check alone was run again
on final-20 without it (`--only slack`, see `runs/top_signoff.rst`). The
whole run has not been repeated since the row was removed, so the top is
not yet recorded as `SIGNOFF PASS`. The hand-off views, the flat run and
the scan flush were not run again on final-20; their figures below are
from final-19. The whole sign-off run of final-19 (`signoff run
signoff/sct_top.toml -j 9 --record`, 54 minutes) ends `SIGNOFF OPEN`:
28 checks pass, among them electrical (slew at every pin and
corner), hold in both modes at every corner (+5.0 ps), clocks (port skew,
clock slew), equivalence with the RTL and the synthesised netlist,
gate-level simulation (24 of 24), crossings, LVS, routing, DRC on the
windows that signoff draws, IR drop (1.41% / 1.91%; 1.63% /
2.14% with the tile's) and power (98.37 mW). Open, the one row of
`signoff/pending`: setup -3.0 ps at SS on 1 of 16,611 endpoints, from
`g_tile[4].tile/ps_e2[20]` into the adder tree's first register
`tree/level_e2[87]` (final-14: -63.2 ps on 82). The top's tree was
balanced to the short insertion of the old views, so the tiles'
flip-flops are clocked 45.0 ps after the top's registers (DR-11, flat
run of final-19), and the last path pays for that. The committed flow
rebuilds the top from its tree on the corrected views (the tree stage
depends on them); that rebuild has not been completed (see Open).

## Targets and measured figures

Tile figures come from the routed tile of commit `d44422e` and its sign-off
run signoff-3 (RTL of `fef1a89`). Top figures come from final-19 and its
whole sign-off run on the tile views written with wires (the flow scripts
as committed at `5fe6933` to the route, at `835bae4` for extraction and
finishing, at `c506193` for the first ECO round, at `b5c0def` for the
second, at `26204bf` for the third, at `c64e336` for the fourth and
fifth (the fourth's run eco4-5 read the script of that commit but for two
comment lines), at `0ecccd2` for the sixth and seventh (whose runs read
those scripts but for the comment lines that say what the detailed router
moved) and at `e9f5308` for the eighth and ninth, at `a13dcba` for the tenth,
whose run gives final-20 and its setup and hold figures; the views at
`a2fd499`), unless the row names an older run (final-3, route-3 with no ECO, and its sign-off and
flat runs; route-1 and its sign-off at `defda90`; records in `runs/`).
Placement figures use estimated parasitics and ideal clocks, with the
functional SDC.

| target | required | measured | run |
|---|---|---|---|
| throughput, pairs per cycle per tile | 1.0 cycle a pair | 1.0 (`bench_pair_cycles`, tile and top) | signoff bench, both levels |
| challenge to every tile's multiplier operand | at most 4 cycles | 4, asserted in RTL | `make check-assertions` |
| last tile accumulate to `rsum_` port | at most 7 cycles | 7, asserted in RTL | `make check-assertions` |
| register-file read, address to operand register | 1 cycle | 1, asserted in RTL and checked by the tile bench's `ps_` timing | tile bench |
| tile size | about 26,000 cells | 26,400 at synthesis, 33,385 routed with scan, tree and repair (`ENTRIES` = 32) | tile synth-1, signoff-1 |
| top's own logic | about 13,000 cells | 31,107 at synthesis, 49,470 routed with scan, tree, repair and ECO | top synth-1, final-19 |
| core clock at SS, 5% OCV, 30 ps setup uncertainty | WNS >= 0 | tile +17.5 ps signed off; top +10.0 ps, met in the whole sign-off run of final-20 (final-19: -3.0 ps on 1 path; final-14: -63.2 ps on 82); flat -9.7 ps across tile boundaries, and -34.0 ps on input ports whose budgets the flat run places 45 ps later (DR-11) | tile signoff-3, signoff of final-20, flat run of final-19 |
| hold at FF, 8 ps uncertainty | >= 0 | tile +3.7 ps signed off (worst mode); top met in both modes at every corner (+5.0 ps); flat on final-19 met in the functional mode (+4.6 ps at FF), and -124.7 ps in shift inside the tiles, missed | tile signoff-3, signoff of final-19, flat run of final-19 |
| tile flip-flop skew | 30 ps (plan) | 42.7 ps at SS alone, 40.3 ps in the flat runs of final-3 to final-19, missed | tile route-2, flat runs |
| top balanced to the tiles' flip-flops (DR-11) | equal means | tile flip-flops 45.0 ps later than the top's on average at SS, missed: the tree was balanced on views without wires (0.2 ps apart on those at cts-6); -4.2 ps at the tree of the rebuild on the corrected views (placement parasitics) | flat run of final-19, top cts-6, rebuild cts |
| port register skew, top | 50 ps | within 50 ps at SS, TT and FF, met | signoff of final-19 |
| clock-pin slew at TT | 60 ps | every pin within 60 ps, met | signoff of final-19 |
| slew at every pin, each corner | 320 ps (the views' limit) | met at both levels (top: the fifth to seventh ECO rounds left 1 to 4 pins over, which the eighth cleared) | signoff of final-19, tile signoff-3 |
| SLVT share, each level | at most 35% | tile 0.3% of cells, top 2.88% of cells (3.42% of area) | tile signoff-2, `make physical-top` on final-19 |
| tile utilisation, shape | 58%, near square | 65.4% routed (58% placed), 80.9 x 80.9 um die | tile route-2 |
| top outline, channels | about 1.2:1, channels at most 12 um | 464.0 x 394.3 um (1.18:1), 11.9 um channels | top place-10 |
| static IR drop | 3% per rail over both levels (shares 0.5% tile, 2.5% top) | tile 0.223% / 0.231%, top 1.41% / 1.91% (VDD / VSS), M8 and M9 straps every 10 um; sum 1.63% / 2.14%, met | tile signoff-3, signoff of final-19, `make check-ir-sum` |
| coverage, lines and branches | 90% | tile 99.1% / 99.2%, top 99.5% / 99.1% | signoff coverage |
| mutants, all and control | 26 of 30, 14 of 20 | tile 26 / 19, top 27 / 18 | signoff mutants |
| scan chains | 8 per tile, 4 own at the top | tile: 8 chains (7 x 439, 434); top: 12 chains (7 x 7,024, 6,944, 4 x 1,404); all flush in the final netlists (top: final-19, 12 of 12) | `make scan-final-tile`, `scan-final-top` |
| routing, DRC, LVS | clean | clean at both levels (the top's DRC deck runs on 376 of the die's 1,880 windows, drawn by signoff) | tile signoff-3, signoff of final-19 |
| power | | tile 3.50 mW, top 98.37 mW with its 16 tiles, functional workload at TT | tile signoff-3, signoff of final-19 |
| keep-out | no cells, no wiring below M6 | empty (no cell, no M1 to M5 wire or strap) | `make physical-top` on final-19 |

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
- The tile, routed to GDS, signed off with `SIGNOFF PASS` and recorded
  (signoff-2, and signoff-3 with the feed points of the top's 11.9 um
  channels). Its views (LEF, and Liberty at SS, TT and FF, each written in
  a session of its own from the SDC without driving cells) are written
  from the routed wires since `a2fd499`; their input pins carry their
  routed net's capacitance and a 320 ps slew limit (`scripts/view_pins.py`,
  which stops on a view whose pins carry less than their net's SPEF
  capacitance).
- Gate-level simulation of the top: all 24 runs pass on the synthesised
  netlist and on the final netlists of route-1, final-3, final-13,
  final-14 and final-19 since the checks wait for reset.
- The top, routed to GDS with no routing violation: route-1 (10 um
  channels) and route-3 (11.9 um channels, 90 minutes of detailed
  routing), then the nine ECO rounds (final-19). The keep-out is empty
  and the twelve scan chains flush in the final netlists of route-1,
  final-3, final-10, final-12, final-13, final-14 and final-19. The
  whole sign-off run of final-19 on the corrected views is recorded and
  ends `SIGNOFF OPEN`, with its one miss in `signoff/pending`.
- The third ECO round (`flow/sct_top/eco3.tcl`): the three nets that the
  second round's incremental route had taken round the tiles (up to
  329 um of wire for pins 74 um apart) lose that round's repeater and are
  routed over their tiles on M7 in route guides of its own, on 100.1,
  96.8 and 89.5 um, with no global route, so that no other net moves; the
  detailed route ended clean in 16 minutes (eco3-1).
- The fourth ECO round (`flow/sct_top/eco4.tcl`): a repeater at each tile
  output whose paths miss 20 ps of setup over at least 40 um of wire, or
  whose net nears the slew limit (323 on final-13), then sizing and
  threshold-voltage swaps and hold repair; the nets whose pins changed are
  routed by the detailed router alone, in guides taken from their old
  wires, so that none detours (with the incremental global route, eco4-1
  took 34 nets round the spine at up to 3.5 times their pins' spread and
  read -633 ps). eco4-5 routed 745 nets clean in 41 minutes.
- The fifth to ninth ECO rounds, each on the previous round's own
  extracted wires (`runs/top_route.rst`): `eco4.tcl` again (eco5-2,
  -63.2 to -43.5 ps); `eco6.tcl`, the long wires of the failing paths up
  to M6 and M7 along their old course, and hold buffers at the three tile
  `rst_n` inputs whose hold the views read under 15 ps (eco6-1, -43.3 ps;
  the flat run's functional hold miss on the reset path into tile 10 is
  gone); `eco7.tcl`, five paths per endpoint, repeaters after weak
  drivers of long wires, more wires up (eco7-1, -23.0 ps); `eco8.tcl`,
  repeaters halfway along the old routes of long wires, which cleared the
  slew pins that the fifth to seventh rounds had left (eco8-1, -17.3 ps
  on 3 endpoints); `eco4.tcl` again (eco9-1, -3.0 ps on 1). Every one of
  their detailed routes ended clean, with no detour.
- Hand-off views of both levels under `build/handoff/` (`make handoff`):
  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each
  mode; the top's Liberty written from its routed database and wires one
  corner a session, on the tile views of the same corner (last written
  from final-19 with the corrected views).
- Hold at FF on the top, in both modes at every corner (+5.0 ps, signoff
  of final-19).
- Port-register skew on the top within 50 ps at SS, TT and FF, and
  clock-pin slew at TT within 60 ps (signoff of final-19; the challenge's
  registers on a branch of their own from eco2-3, local buffers at slow
  clock pins from eco-10).
- The project scripts: flat timing with a stitched SPEF, scan flush of the
  final netlists, keep-out, utilisation and Vt mix, supply feed points, IR
  sum, four-state reset check; each seen to fail on a bad input.

Open:

- The top's whole sign-off run after final-20 with `signoff/pending`
  removed: final-20's whole run failed only on that stale row; it has to
  be run again (54 minutes) to record `SIGNOFF PASS`. final-20's views,
  flat run, scan flush, physical report and gate-level runs were not
  repeated (final-20 differs from final-19 by the four clock-pin buffers
  of eco10-1 and the three clock leaves routed again).
- Top setup on final-19 (closed by final-20, above): -3.0 ps at SS on 1 of 16,611 endpoints
  (`g_tile[4].tile/ps_e2[20]` to `tree/level_e2[87]`). The top was
  placed, its tree balanced and its paths repaired on tile views without
  wires, whose clock-to-output arcs were 41 to 93 ps short. The fourth to
  ninth ECO rounds took final-13's -95.8 ps on 180 endpoints to this by
  repeaters at the tiles' outputs, sizing on the routed wires, wires
  taken up to M6 and M7, repeaters after weak drivers and halfway along
  long wires (`runs/top_route.rst`, with a table of the rounds). The path
  left has no wire over 23 ps: the tile's clock-to-output arc (426 ps),
  two repeaters, eleven gates of the adder and two buffers, launched by a
  tile flip-flop that the tree clocks about 45 ps after the register.
  That register's hold at FF was 15.9 ps and its outgoing paths have
  370 ps of setup slack on final-18, so some 10 ps of delay on its clock
  pin would likely close it; that was not tried (the shift mode's hold
  on its scan input was not checked). The committed flow rebuilds the top
  from its tree on the corrected views. That rebuild was started in a
  build folder of its own (the committed flow at `a2fd499`, 12 threads,
  from place-10): its tree puts the tiles' flip-flops -4.2 ps from the
  top's registers on the corrected views; its global route with repair
  read setup -50.6 ps and hold -29.9 ps; its detailed route left 4
  markers on one net over tile 13; its first ECO round read -47.5 / -19.4
  ps after its repair in the session. That round's detailed route was
  stopped when the session that ran it ended, and the rebuild was not
  taken further (`runs/top_route.rst`).
- DR-11: in the flat run of final-19 the tiles' flip-flops are clocked
  45.0 ps after the top's registers at SS on average (final-14: 43.9 ps;
  route-1: 92 ps), where the tree's balance step had them 0.2 ps apart at
  cts-6: that step read the tiles' insertion from the views without wires.
  The rebuild's tree on the corrected views puts them -4.2 ps apart on
  placement parasitics. The same offset moves the flat run's input-port
  budgets, which the SDC places at the mean clock arrival of all
  registers: the flat run reads -34.0 ps on `lko_ready` into the link
  output's clock gate, which the hierarchical sign-off passes. In shift
  the flat run has hold misses inside the tiles (-124.7 ps at SS on
  final-19), which the tile's own sign-off passes: the status crossing's
  acknowledge synchroniser and then its destination data registers
  (`ring_clk` into `clk`) in each of the 16 tiles. The shift SDCs time the
  two clocks as one synchronous pair, and the top clocks the tiles'
  ring_clk pins up to about 200 ps before their clk pins, where the tile's
  sign-off assumes both at once. A hold exception from the other clock
  into the crossing registers, in the top's shift SDC, cleared them in the
  flat run (+11.9 ps at SS) but failed sign-off's exceptions check (it
  matched no path at the top, where the tiles are views), and was
  withdrawn (`runs/top_signoff.rst`).
- Project scripts on final-19, for the record: the keep-out is empty and
  2.88% of the cells are SLVT (`make physical-top`), and every one of the
  12 chains flushes (`make scan-final-top`, SCAN PASS). The flat run
  (`make flat-timing`, FLAT TIMING FAIL; it ran beside the sign-off)
  reads setup -9.7 ps at SS on 2 paths across a tile boundary (final-14:
  -69.3 ps on 142) and -34.0 ps on input ports (above), functional hold
  met at FF (+4.6 ps), and in shift the hold misses inside the tiles
  (-124.7 ps at SS). The IR sum over both levels passes at 1.63% on VDD
  and 2.14% on VSS (`make check-ir-sum`, on the tile's signoff-3 and
  the top's signoff of final-19).
- The tile's flip-flop skew, 42.7 ps at SS against the plan's 30 ps.
- `make signoff` is written (it records both runs) and its stages have run
  one by one; it has not been run from a clean checkout whole. Its tile
  part (`make tile-final`, then `make tile-final-views`) was run in a clean
  clone with an empty HOME: it first stopped at the tile's tree stage,
  whose recipe copied into a results folder that only an earlier run had
  made (fixed in `9b82b7a`), then ran to the views. Its synthesis netlist
  differs from the build folder's only in source-path attributes, and its
  floorplan, placement, tree and global route databases are identical to
  the build folder's; its detailed route, and so the final netlist, GDS
  and views, differ from route-2's (whether from the thread count or
  settings that route-2 was run with was not found).
- The build folder holds eco-10, eco2-3 and eco3-1, built on the views
  without wires, and eco4-5 to eco9-1 and final-19, built on the
  corrected views; with the corrected views, the committed flow would
  rebuild the top from its tree, so `make signoff` from a clean checkout
  would not give final-19. final-3 came from the same route-3 with
  `SCT_TOP_ECO_REPAIR=0`. `make tile-final-views` calls make again inside,
  and that inner make does not see the outer one's `-o` options: run on
  this build folder to write the corrected views, it began the tile's
  stages again from synthesis and was stopped in the detailed route; its
  new placement and tree differ from those that route-2 was built from
  (the stamps of the tree and route stages changed), so whether the
  tile's committed flow reproduces route-2 exactly has not been shown. The
  tile's final database, GDS, SPEF and netlist were not touched, and the
  views were then written by the view rules alone.
- Known weaknesses: hierarchical synthesis leaves four constant nets of 877
  loads in the tile's read multiplexers (about 3,500 gates of constant logic
  that flat synthesis would sweep; the back end gives each load its own tie
  cell). The top's own logic is well above its estimate. Four tile mutants
  survive that no test keeping to the interface reaches (listed in
  `doc/verification.rst`). In shift mode OpenSTA passes no clock through a
  clock gate whose test enable is held at 1, so the flat run's shift figures
  leave the gated registers untimed (sign-off times them). The tile views'
  setup and hold figures are scalars taken at a sharp edge. Most of the
  top's hold buffers (6,018 after the third top's tree, 1,696 more at its
  global route) sit on scan paths between flip-flops of different leaves
  and on port inputs; the chains are stitched by placement, not by clock
  leaf. The spine's centre, where the tiles' partial sums meet the adder
  tree, is the top's routing limit: with 10 um channels it stayed over
  capacity, with 11.9 um it routes, and its last detailed-route markers
  cleared there. The round-sum output registers are in the spine, not in
  the south band as the plan has them (the floorplan's band takes the
  cells wired straight to the ports, which for an output is the inverter
  after QN). The second ECO round names its clock tap
  (`clkbuf_0_clk_regs`, the register tree's root buffer) in
  `mk/top_backend.mk`, and stops (FLW-0934) on a tree that lacks it; it
  matches its branch on the extracted wires of the rest of the tree with
  lumped loads on its own new nets and a fixed allowance of 25 ps for
  their resistance, which is an estimate. The third round's guides are a
  straight trunk on M7 with jogs on M6 along each pin's row; it stops
  (FLW-0965 to FLW-0968) on a net that such a shape does not serve (a
  tile pin on a horizontal layer, a jog across a tile), and it reroutes
  only nets that the second round's repeaters split. The fourth round
  reads the repeaters' new nets as lumped capacitance without the wire's
  resistance, so its session reads these paths fast (+10.2 ps where the
  sign-off read -63.2 ps); its guides follow each net's old wire and join
  each pin by a box, and a net whose pins moved far would get a poor
  guide. Two clock buffers that the first round added, `clk_local7455`
  and `clk_local7456`, drive nothing and have stood since eco-10; the
  fourth round leaves their one-pin nets without guides (the detailed
  router refuses guides on them), and nothing has removed them. The sixth
  to ninth rounds run no global route, but the detailed router still moves
  wires of nets they did not choose while it clears its markers: eco6-1
  moved 39 (none by more than 10% in length), among them
  `challenge/net7310` from M5 down to M3, whose loads then went over the
  slew limit until the seventh round took it up again; no round compares
  the unchosen nets before and after. The seventh round's pin lookup
  missed tile pins (their instance names hold brackets) and went on
  without them, and it put a BUFx6f after a stronger buffer on a net that
  was up already, which made that net's slew worse; the eighth round
  stops on a pin it cannot find. The sessions of the sixth to ninth rounds
  read the new nets without wire (lumped or none) until their own
  extraction after the detailed route, which has matched the partial
  sign-off runs to 0.1 ps or better on final-16 to final-18.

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
`top-eco2` to `top-eco9`, `top-final`, `top-views`. Each reruns only when the content of its inputs
changes. `python3 -m model.generate` rewrites the vectors, and
`python3 -m pytest model` runs the model's tests.
