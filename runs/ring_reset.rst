Ring reset: beat count and register copies
===========================================

Two defects of the ring nodes after ``ring_rst_n``, mended in ``c96a27c``
in node 16 (``rtl/sct_top_ring_node.sv``) and in the tile's node
(``rtl/sct_tile_ring.sv``, ``rtl/sct_tile.sv``).

Beat count
----------

The beat counter was cleared by ``ring_rst_n`` as well as by a cycle with
``ring_in_valid`` low, and ``ring_out_valid`` restarted with the first valid
beat after the reset. With the host streaming through the reset, a node
counted the next valid beat as beat 0 wherever the host was in its packet,
and every tile followed node 16's wrong phase until the host next left a
gap. In a stream of reads ``10 00 90 03 aa bb``, node 16 could take the data
beat ``90`` as a write header and write ``aa bb 10 00`` to SCRATCH.

Mend: the count is cleared only by a cycle with ``ring_in_valid`` low, so it
runs on through the reset, and ``ring_out_valid`` restarts only at a beat 0.

Register copies
---------------

``ring_rst_n`` cleared the destination half of each copy handshake but not
the copy, and the nodes served reads again 3 to 4 ``ring_clk`` cycles after
leaving the reset, while the first copy taken after the reset arrives some
cycles later. Reads of ERRORS, JOBS and SCRATCH in node 16 and of STATUS and
PASSES in the tiles returned the copy from before the reset.

Mend: each node keeps a flag, cleared by ``ring_rst_n`` and set when a copy
arrives (in node 16 also while the ``clk`` domain is in reset, where reads
return zero as before), and serves no packet while it is clear. The tile's
status crossing now reports each arrival to its node.

Tests and runs
--------------

The top bench's ``registers`` run (``+test=registers +seed=6``) ends with
the ring-reset tests (``ring_reset_run`` in ``tb/sct_top_tb.sv``):
``ring_rst_n`` held low for 64 ns inside a stream of 40 back-to-back reads
of ID, once at each of the six beats of a packet; then, for each edge 5 to
16 after the rise, a read of ERRORS across a ring reset in which OPCODE was
set, and a read of a tile's PASSES across a ring reset in which ``rst_n``
cleared them. Runs of that bench built with Verilator and the RTL's
assertions:

.. list-table::
   :header-rows: 1

   * - RTL
     - errors
     - what failed
   * - ``cfadd27`` (before the mends)
     - 499
     - packets after the rise came out with beats altered and the done bit
       clear, ``ring_out_valid`` restarting at beat 3 of a packet
   * - beat-count mend only (copy flag taken out by hand)
     - 7
     - ERRORS read 0 at edges 5 to 8, tile 0 PASSES read 16 at edges 5 to 7
   * - ``c96a27c``
     - 0
     - none

With both mends the last packet turned away came at edge 10 after the rise,
in every seed (7, 11, 12, 13), ``ring_clk`` offset (0.05 to 3.95 ns) and
``clk`` period (1.0 to 2.0 ns) tried; from edge 11 every packet was served.
The synchroniser into ``ring_clk`` on the copy's request can take one cycle
more for phase, so the interface's Resets section gives 11 cycles in place
of 4, and the bench requires every packet from edge 12 to be served.

Both benches pass with the RTL's assertions (12 top runs, 8 tile runs), the
four-state reset check passes, and ``make check-function`` on ``c96a27c``
gave tile lines and branches 99.2% and 99.3%, mutants 26 of 30 and 19 of 20
control, and top 99.6% and 99.1%, 27 of 30 and 19 of 20.

Layout of both levels on this RTL
---------------------------------

run1: ``make signoff`` in a clean clone of ``c96a27c`` (flow scripts as at
``cfadd27``), on 6 threads for the tile's stages and 12 for the top's.

Tile. Placed, treed and routed from the new netlist (detailed route 0
markers in 67 minutes; its ECO round routed again to 0), then its views,
each corner in a session of its own. The recorded sign-off of that tile,
signoff-5 (``signoff run signoff/sct_tile.toml -j 3 --record`` from the
project root, about 15 minutes), excerpt::

   PASS  slack        30 of 30 items passed, 258 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  drc          3 of 3 items passed, 841 s
   figures: bench_pair_cycles=1 synth_cells=26027 die_area_um2=6543.8 core_area_um2=6194.5 cell_area_um2=3931.7 wire_length_um=1.4199e+05 power_mw=3.7332 period_ns=1 setup_slack_ns=0.009803 hold_slack_ns=0.009059 timed_endpoints=14354 exceptions=9 excepted_endpoints=74 max_delays_ns=5
   SIGNOFF PASS sct_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +9.8 ps at SS (``u_control/load_step[1]`` into a register-file
clock gate's enable), hold +9.1 ps at FF, IR drop 0.208% (VDD) and 0.173%
(VSS), power 3.73 mW at TT (signoff-4 on the RTL before the mends: +17.5
ps, +5.1 ps, 3.50 mW). ``make physical-tile`` on the same database: 30,131
logic cells, 3,931.7 um2, 63.5% of the free area, Vt mix 51.0% LVT, 48.8%
RVT, 0.2% SLVT by cells (PHYSICAL REPORT PASS); ``make scan-final-tile``:
SCAN PASS, 8 of 8 chains (7 x 439, 436). The flow's final report reads
the flip-flops' clock arrival at SS over 234.6 to 302.2 ps in ``func``
(67.6 ps; 44.9 ps at FF; route-2 had 42.7 ps). A session on the final
database with its SPEF, by the same measure, gives by gated branch (SS):

.. list-table::
   :header-rows: 1

   * - branch (clock gate's output)
     - flip-flops
     - arrival (ps)
   * - register-file entries (``entry_clk``)
     - 1,984
     - 269.5 to 302.2
   * - multipliers (``multiply_clk``)
     - 496
     - 234.6 to 269.5
   * - ``staging_clk``, ``issue_clk``, ``offset_clk``, ``sum_clk``,
       ``partial_clk``, ``challenge_clk``
     - 911
     - 272.5 to 288.8
   * - free (``clk_regs``)
     - 71
     - 283.4 to 289.2

One multiplier register, ``u_datapath/u_mul0/product[28]``, hangs on an
upper buffer of its branch (``clkbuf_3_2__f``) at 234.6 ps; the next is at
259.7 ps, so without it the spread is 42.5 ps. In ``shift``, where OpenSTA
passes no clock through a gate whose test enable is held at 1, the report
reads 5.8 ps.

Top. Placed, treed on the tile views with wires, routed to 0 markers, and
its first two ECO rounds routed to 0 markers. The third round crashed
OpenROAD (signal 11 in ``grt::GlobalRouter::addDirtyNet``, reached from
``odb::dbInst::swapMaster`` under ``repair_timing``'s Vt swap) on its first
swap. A trial session on the second round's database swapped cells with
``swapMaster`` and inserted a buffer with ``insert_buffer`` without a
crash; ``repair_timing`` alone sets up the global router's database
callbacks, and outside an incremental global route the router has no nets
for them. In ``9054c5f`` the third and fourth rounds' scripts (the fourth
serves rounds five and nine too) run ``repair_timing`` inside
``global_route -start_incremental`` and ``-end_incremental``, as rounds one
and two do, and a round that removes no wire writes its database without a
detailed route. The make went on from the third round (figures from each
round's own session, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - round
     - input
     - work
     - after
   * - 3
     - +2.1 / +3.9
     - 9 cells to a faster Vt by ``repair_timing``, 13 slew drivers to SLVT;
       no wire removed, so no detailed route
     - +10.1 / +3.9
   * - 4
     - +10.0 / -28.4
     - 30 repeaters at tile outputs (13 for setup, 17 for slew), 7 hold
       buffers; routed to 0 markers
     - +12.0 / +5.0
   * - 5
     - -4.6 / +3.6
     - 5 repeaters at tile outputs, 11 cells resized or swapped; routed to 0
       markers
     - +11.8 / +5.1
   * - 6
     - +13.3 / +5.1, 5 slew pins
     - 5 hold buffers at tile inputs, 8 nets taken up to M6 and M7; routed
     - +14.6 / +4.8, 5 slew pins (extracted in its session)
   * - 7
     - +14.6 / +4.8, 5 slew pins
     - 4 repeaters for slew, 23 nets routed again (19 of them taken up to
       M6 and M7); see below
     - +15.3 / +4.5, 7 slew pins (extracted in its session)
   * - 8
     - +15.3 / +4.5, 7 slew pins
     - 3 repeaters halfway along nets near the slew limit, 6 nets routed
       again; the detailed route also cleared the seventh round's 54
       markers (80 after its first pass, 0 after its second)
     - +15.3 / +4.6, 0 slew pins (extracted in its session)

The seventh round's detailed route first stopped with DRT-1231 (``Pin
tree/level_e0[55]$_DFF_P_/SE does not have access point``, in its second
optimisation pass, about 20 minutes in), on a scan-enable pin that the
round had not touched. ``9dbc026`` routes rounds 7, 8, 10 and 11 through
``eco_detailed_route`` (``flow/sct_top/eco_route.tcl``), which then takes
that pin's net (``net7096``) off its wire, gives it guides from the wire
and runs the route again. The second run finished, but with 54 markers in
the spine's centre (around x = 163 to 190 um, y = 192 to 211 um: 29 cut
spacing, 13 shorts, 9 end-of-line keep-out, 2 metal spacing, 1 end-of-line
spacing on M2, M6 and M7, between nets such as ``ps_e0[316]``,
``tree/_1223_``, ``net5070`` and ``net5382``), from its second pass to its
sixtieth, and the round wrote its database with them: nothing in the round
counted markers. The eighth round's route, which starts again from the
database, cleared them. ``f8c33e4`` makes ``eco_detailed_route`` count the
markers in the route's report, route the signal nets they name again in
guides from their wires, and stop the round if markers remain after five
runs; since the script changed, the make runs the seventh round again from
the sixth round's database. The first attempt's seventh and eighth round
databases were not used further.


Round 7 was run again with ``f8c33e4`` (make from the sixth round's
database). Its route stopped on DRT-1231 as before, then ended its second
run with the same 54 markers; three more runs in the same session, after
the 23 nets that the markers name had lost their wires and got guides from
them, ended with the same 54, and the round stopped with FLW-1528. So
routing again in the same session does not clear them, while the eighth
round's route, in a session of its own, had. ``bdbe32c`` makes
``eco_detailed_route`` write ``$ECO_OUTPUT.markers`` when markers remain,
and the make then routes the round's database again in a new session
(``flow/sct_top/eco_reroute.tcl``), which stops on markers. The database
that round 7 had written in its first full run (``9dbc026``, whose second
route run ended with the same 54 markers as the ``f8c33e4`` run) was taken
as the round's output, routed by ``eco_reroute.tcl`` (no markers after its
first pass, about 12 minutes at 12 threads), and the round's content stamp
was written for it; a make from a clean checkout runs the round and
``eco_reroute.tcl`` in order. The make then went on (figures from each
round's own session, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - round
     - input
     - work
     - after
   * - 8
     - +15.3 / +4.5, 7 slew pins
     - 3 repeaters halfway along nets near the slew limit, 6 nets routed
       again; routed to 0 markers
     - +15.3 / +4.6, 0 slew pins
   * - 9
     - +15.3 / +4.6
     - hold repair only
     - +15.3 / +5.1
   * - 10
     - +15.2 / +5.1
     - no endpoint under 10 ps; database passed on unchanged
     - +15.2 / +5.1
   * - 11
     - +15.2 / +5.1
     - first stopped with FLW-1503: removing the unloaded clock buffers of
       ``link_out/output_clk`` and ``clk_regs`` left
       ``clknet_6_42__leaf_clk_regs`` with fewer than two pins (its one
       load was ``wire7521``, a repeater that drives nothing). With
       ``bbfff26`` a buffer whose only loads are removed buffers is removed
       too: ``wire7521``, ``clk_local7573``, ``clk_local7574`` and the leaf
       buffer ``clkbuf_6_42__f_clk_regs``; 2 nets routed again, 0 markers
       in the first run
     - +15.2 / +5.1, 0 slew pins (extracted in its session)

Round 11 ran on the tile's views from before the skew repair below.
Finishing, the top's views and its sign-off have not run on run1.

Tile flip-flop skew
-------------------

A clock ECO on the routed tile (``flow/sct_tile/clock_eco.tcl`` at
``f18164b``, ``make tile-clock-eco``, never in the chain to the final
database) put two ``BUFx2_ASAP7_75t_R`` before
``u_datapath/u_mul0/product[28]`` (234.6 to 285.0 ps in its session) and
routed the changed nets again in guides. Its detailed route never closed,
in three trials in a copy of run1's tile build: with extraction in the
same session the router's first pass counted 833,440 markers; with every
other net's guides cleared OpenROAD stopped on a segmentation fault; with
extraction in a session of its own, 456 markers (M1 and M2 metal spacing)
stayed through two passes and the route then stopped on DRT-1231.
``drt::check_drc`` on run1's routed ``eco.odb`` lists 317 markers of the
router's own rules, which signoff-5 had passed. The stage was removed in
``bbfff26``.

The repair now sits in the tile's ECO stage (``flow/sct_tile/skew_repair.tcl``,
``bbfff26``), whose detailed route starts from guides anyway. On the routed
tile's extracted wires it puts a buffer ahead of each clock gate whose
branch starts more than ``TILE_SKEW_LIMIT`` before the latest flip-flop at
SS, while that branch's own latest flip-flop stays at or below the latest,
and then delay cells at each flip-flop still too early; timing repair
follows. Sessions on run1's ``routed.odb`` with the stage's own SPEF
(figures in the session, new nets without wires, setup at SS and hold at
any corner before timing repair; 67.9 ps and +4.0 / -6.5 ps before):

.. list-table::
   :header-rows: 1

   * - limit (ps)
     - gate buffers
     - delay cells (flip-flops)
     - spread (ps)
     - setup / hold (ps)
   * - 35
     - 1 (multipliers)
     - 1 (1)
     - 33.2
     - +4.0 / -6.5
   * - 30
     - 14
     - 2 (1)
     - 29.9
     - +2.3 / -25.4
   * - 28
     - 22
     - 43 (42)
     - 25.8
     - +2.3 / -9.3
   * - 27
     - 22
     - 76 (75), with a fixed 20 ps step a buffer
     - 25.5
     - +2.3 / -9.3

At 30 the issue branch (``issue_clk``, 272.5 to 283.1 ps) stays where it is
and the spread rests on it; 28 takes in the register-file entries down to
274 ps and the operand registers one by one. The make uses 28, which
leaves about 2 ps below the plan's 30 ps for the wires of the new nets.
The first make of the stage (``bbfff26``) inserted 207 hold buffers in its
repair, routed to 0 markers (19 markers through passes 4 and 5, none after
pass 6; about 60 minutes at 6 threads), and the flow's final report read::

   setup_wns_ps 3.9
   hold_wns_ps 5.3
   clock_clk_slow_latency_ps 273.0 to 302.2
   clock_clk_slow_skew_ps 29.2
   clock_clk_fast_skew_ps 21.6

The views then stopped on FLW-0991: 29 drivers of the new delay cells'
nets were partially unannotated from the final SPEF, and one such net had
no ``D_NET`` at all. ``insert_buffer`` had named cells and nets from one
stem (``skew_delay``), so many nets carried the name of another delay
cell, and the SPEF's name map held 41 names twice. ``3111978`` names the
nets apart (``skew_delay_net``, ``skew_trim_net``), and the make ran the
stage again.

The second make of the stage (``3111978``) chose the same cells (22 gate
buffers, 42 flip-flops with delay cells, 25.8 ps in its session), inserted
207 hold buffers, routed to 0 markers in the same passes, and gave the
same final report (29.2 ps at SS, 21.6 ps at FF; setup +3.9 ps, hold
+5.3 ps). Its views were written. ``make physical-tile``: 30,358 logic
cells, 3,948.2 um2, 63.74% of the free area, 50.8% LVT, 49.0% RVT, 0.2%
SLVT by cells (PHYSICAL REPORT PASS); ``make scan-final-tile``: SCAN PASS,
8 of 8 chains. Its recorded sign-off, signoff-6 (``signoff run
signoff/sct_tile.toml -j 12 --record`` from the project root, about 6
minutes), excerpt::

   PASS  slack        30 of 30 items passed, 76 s
   PASS  drc          3 of 3 items passed, 303 s
   PASS  ir           2 of 2 items passed, 334 s
   figures: bench_pair_cycles=1 synth_cells=26027 die_area_um2=6543.8 core_area_um2=6194.5 cell_area_um2=3948.2 wire_length_um=1.4218e+05 power_mw=3.7848 period_ns=1 setup_slack_ns=0.003896 hold_slack_ns=0.004751 timed_endpoints=14354 exceptions=9 excepted_endpoints=74 max_delays_ns=5
   SIGNOFF PASS sct_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

IR drop 0.213% (VDD) and 0.183% (VSS), power 3.78 mW at TT.

.. list-table::
   :header-rows: 1

   * - run1's tile
     - skew SS / FF (ps)
     - setup / hold (ps)
     - logic cells
     - power (mW)
   * - signoff-5 (before the repair)
     - 67.6 / 44.9
     - +9.8 / +9.1
     - 30,131
     - 3.73
   * - signoff-6
     - 29.2 / 21.6
     - +3.9 / +4.8
     - 30,358
     - 3.78

Setup fell by 5.9 ps and hold by 4.3 ps; which paths the repair moved
was not traced.

The new views do not leave the top's inputs as they were. The abstract
LEF's obstructions start at y = 0.949 um, where they started at 1.021 um
(the routed wires now reach lower), so the top's make runs again from
synthesis; the top rebuilt on these views has not run. Not checked: how
the top's tree and rounds would differ on them.


run2: the same make on a new machine
------------------------------------

run2: ``make signoff`` in a clean clone of ``35326d7`` (the skew repair
in the tile's ECO stage, round 12 of the top), started on a machine
whose build folder held nothing.

Tile. Every stage gave run1's figures: the ECO stage's input read setup
+4.0 ps, hold -6.5 ps and a flip-flop skew of 67.9 ps, the skew repair
chose the same gate buffers and delay cells, and the flow's final report
read setup +3.9 ps, hold +5.3 ps and 29.2 ps at SS. The abstract's
obstructions start at y = 0.949 um, as in run1's repaired tile. ``make
physical-tile``: 30,358 logic cells, 63.74% (PHYSICAL REPORT PASS);
``make scan-final-tile``: SCAN PASS, 8 of 8. Its recorded sign-off,
signoff-7 (``signoff run signoff/sct_tile.toml -j 3 --record`` from the
project root, about 13 minutes), excerpt::

   PASS  slack        30 of 30 items passed, 251 s
   PASS  ir           2 of 2 items passed, 592 s
   PASS  drc          3 of 3 items passed, 734 s
   figures: bench_pair_cycles=1 synth_cells=26027 die_area_um2=6543.8 core_area_um2=6194.5 cell_area_um2=3948.2 wire_length_um=1.4218e+05 power_mw=3.7848 period_ns=1 setup_slack_ns=0.003896 hold_slack_ns=0.004751 timed_endpoints=14354 exceptions=9 excepted_endpoints=74 max_delays_ns=5
   SIGNOFF PASS sct_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top, on these views. The tree's balance step put the mean register
arrival of ``clk`` at 690.3 ps at SS; repair after the tree left setup
+30.0 ps and hold +4.5 ps in its session, and the stage report read
-18.3 ps and +4.5 ps. Global route: setup -21.7 ps, hold +5.0 ps in
``func``. Detailed route: 0 markers in 47 minutes on 12 threads. The
first ECO round (``eco.tcl``) read setup -32.1 ps, hold -29.5 ps and 63
slew misses on the extracted wires, buffered one clock pin, gave a
16-load constant net its own ties, placed 294 hold buffers and reached
setup +5.4 ps and hold +5.0 ps before routing; its detailed route then
stopped::

   [ERROR DRT-1231] Pin ring_node/copy_crossing/held_data\[5\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 160 DRT-1231

The pin's net is not one of the 282 whose wires the round removed.
``eco.tcl`` runs ``detailed_route`` itself; rounds 7, 8, 10 and 11 run it
through ``eco_route.tcl``, which after DRT-1231 routes the named pin's
net again and retries. The make stopped there.

With ``365b5d7`` round 1 routes through ``eco_route.tcl`` (with the
guide procedures of ``eco11.tcl``, in ``eco_guides.tcl``), and the make
routes a round that ends with markers again in a session of its own
(``eco_reroute.tcl``). The round, run again on the same routed database,
met DRT-1231 on the same pin; its route removed that pin's net's wire
(``net7026``), gave the net guides from it and ran the router again,
which ended with 60 markers. The reroute session ended with none.
The round's session read setup +5.4 ps and hold +5.0 ps after its route
(``FLW-0983``, on the repair's parasitics, not extracted again). Round 2
was routing when the session stopped, and its log was not read; the
build folder did not outlast the machine. ``2e6a590`` routes rounds 2 to
6, 9 and 12 the same way, so that DRT-1231 stops none of them and none
passes route markers on.


run3: the tile again on another new machine
-------------------------------------------

run3: in a clone of ``352f736`` on a machine whose build folder held
nothing, ``make tile-final`` and then ``make tile-final-views
tile-final-picture``, with ``make signoff`` set to follow once the
tile's views were written. The clone was brought to ``c51cf9f`` before
any stage that the commits between change had run: they change the
top's ECO rounds (``2e6a590``, ``53e3e0f``, ``ab06356``) and put the
front stages and the top's views on content stamps (``d29c56e``,
``c51cf9f``), whose stamps for the tile's synthesis, floorplan and
placement were written from the files already built, so that none of
those stages ran again.

This machine ran the detailed router at about half run2's speed: the
tile's detailed route took 2 h 6 min on 6 threads (DRT's own count:
11 h 24 min of CPU), where run2's took 62 minutes, and ended with 0
markers. The ECO stage's input read setup +4.0 ps, hold -6.5 ps, 23 slew
misses and a flip-flop skew of 67.9 ps; the skew repair chose 22 gate
buffers and 42 flip-flops with delay cells (273.8 to 299.5 ps at SS in
its session, 25.8 ps), and the repair inserted 207 hold buffers, as in
run1 and run2. The ECO stage's
route of the whole tile took 2 h 34 min and ended with 0 markers (19
markers after passes 4 and 5, none after pass 6), and the flow's final
report read as run1's and run2's::

   setup_wns_ps 3.9
   hold_wns_ps 5.3
   clock_clk_slow_latency_ps 273.0 to 302.2
   clock_clk_slow_skew_ps 29.2
   clock_clk_fast_skew_ps 21.6
   logic_cells 30358
   logic_area_um2 3948.2
   max_slew_violations 0
   max_cap_violations 0

The views were written, and the abstract's obstructions start at y =
0.949 um, as in run1's and run2's. ``make physical-tile``: 30,358 logic
cells, 63.74% of the free area (PHYSICAL REPORT PASS); ``make
scan-final-tile``: SCAN PASS, 8 of 8 chains. ``make signoff`` then started on the
top, about 5 h 15 min after the make began: the top was synthesised,
floorplanned and placed, and the make was stopped in the top's clock
tree stage with the session.

Not run in run3: the tile's sign-off (its figures are signoff-6's and
signoff-7's inputs, which gave SIGNOFF PASS), and the top past its
placement; so neither the rounds' route through ``eco_route.tcl``
(``2e6a590``) nor the reroute session's retry after DRT-1231
(``53e3e0f``) has run on a database yet.

A clean make signoff of 143a2ae on other machines: clock-pin slew at TT
------------------------------------------------------------------------

``make signoff`` on a clean checkout of ``143a2ae`` was run to its end on
two other machines; their build folders and logs are not here. On both,
the sign-off of ``sct_top`` failed, among the items that no row of
``signoff/pending`` covered then, on these two alone::

   sct_top:clocks:slew/func/TT: 70.374 ps (at most 60), resets/tile_ring_rst_n[1]$_DFF_P_/CLK; 1 of 5655 pins over
   sct_top:clocks:slew/shift/TT: 70.374 ps (at most 60), resets/tile_ring_rst_n[1]$_DFF_P_/CLK; 1 of 5655 pins over

That register is the ring-reset copy of tile 1, on ``ring_clk``, placed
beside its tile. Without the database, which stage left its clock pin
over the limit was not read. What the flow did there:

- The first ECO round (``eco.tcl``) buffered the clock pins over 60 ps at
  TT on its extracted wires (``clock_eco.tcl``), but only when the round
  went on: a routed top with no setup, hold, slew or capacitance miss was
  passed on before that step, whatever its clock pins read.
- No round after the first looked at clock-pin slew, while each of them
  routes nets again, and some add or move cells on clock nets.

The flow now (``clock_eco.tcl``, ``eco.tcl``, ``eco13.tcl``,
``mk/top_backend.mk``):

- The first round counts the clock pins over 60 ps at TT into its
  decision whether there is anything to repair, and a register whose
  clock pin is not found in the timer stops the round, where it was
  passed over before.
- A thirteenth and last round, on the twelfth round's extracted wires,
  gives each register, latch and clock gate whose clock pin reads over
  54 ps at TT a buffer of its own beside it, and routes the clock net
  and the new net again in guides from the clock net's old wire; with no
  such pin it passes the database on. It reports, after its own
  extraction, the worst clock-pin slew at TT and each pin still over
  60 ps. The final stage takes its database.

None of this has run on a top database: no top was built here with it,
so the miss stands in ``signoff/pending`` with the figure above.

Trial of the last round on run4's routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

run4 is a clean make of the tile on another new machine (``make
tile-final``, then its views and picture), in a clone of ``143a2ae``
(the commits since change no tile stage); it wrote the tile's final
database, views and picture in about 5 h 30 min. ``eco13.tcl`` as
committed in ``f29d74e`` was run outside the make on a copy of run4's ``routed.odb`` (the tile's
first detailed route, 0 markers), with the tile's SDC and setup, the
typical corner added, 4 threads, and its extraction by
``eco_extract.tcl``. This tries the script on a routed database; it is
not a run of the top, whose clock pins it was written for.

- With the make's want of 54 ps: no tile clock pin reads over it (the
  worst is 28.9 ps at TT); the database was passed on byte for byte.
  The session read setup +4.0 ps, hold -6.5 ps and 23 slew misses, the
  tile ECO stage's own input figures.
- With the want lowered to 27 ps and ECO13_HOLD_KEEP at 10 ps, to make
  it choose: 14 registers chosen (27.2 to 28.9 ps). Their buffers took
  hold at FF into them down by 2.1 to 8.0 ps with the new nets unwired
  (setup at SS up by 14 to 16 ps, setup of the paths they launch down
  by 15 to 19 ps); the 8 that fell under 10 ps got a delay cell at
  their scan input, which brought them to 16.9 to 19.7 ps. The 22 new
  cells were legalised within 1.1 um of where they were put, and 34
  nets were routed in guides. After the round's own extraction the
  chosen pins read 9.0 to 10.6 ps of slew at TT. The whole-tile detailed
  route took 2 h 34 min and ended with 454 markers after a DRT-1231
  retry; the round then wrote its database and the marker file for the
  make's reroute session, which was not run in this trial. A first try
  of the same, without the delay cells, stopped after its route: the
  script was edited while the run read it.

The delay cells come from this trial: without them, a register that a
last-round buffer clocks later could lose hold with no round after it.

run4: the top on the mended RTL
-------------------------------

run4 went on in the same clone once its tile was written: the clone was
brought to ``3582de1`` (the commits after ``143a2ae`` change the top's
ECO rounds, the top's vectors and documents, and no tile stage; the
tile's content stamps were all unchanged) and ``make signoff`` was
started on the 15-core machine, with 12 threads for the top's stages. The tile's
stages did not run again. Its figures, as run1's, run2's and run3's
(flow final report)::

   setup_wns_ps 3.9
   hold_wns_ps 5.3
   clock_clk_slow_skew_ps 29.2
   clock_clk_fast_skew_ps 21.6
   logic_cells 30358
   logic_area_um2 3948.2

The tile's detailed route took 1 h 43 min on 6 threads (0 markers) and
its ECO stage's route 1 h 49 min (0 markers).

The top, each figure as in run2 where run2 reached it: the tree stage's
report read setup -18.3 ps and hold +4.5 ps in ``func`` (47,211 logic
cells), global route -21.7 ps and +5.0 ps (47,892 logic cells), and
the detailed route ended with 0 markers in 1 h 48 min on 12 threads
(run2's machine: 47 minutes). The first ECO round read::

   [INFO FLW-0980] ECO input: setup -32.1 ps, hold -29.5 ps, 63 slew and 0 capacitance violations, 1 clock pins over 60 ps of slew at TT
   [INFO FLW-0961] Clock pin resets/tile_ring_rst_n\[10\]$_DFF_P_/CLK: 79.5 ps of slew at typical; buffer of its own
   [INFO FLW-0952] Hold ECO: 294 hold buffers placed at their loads, 6 of them more than 20 um away before
   [INFO FLW-0985] ECO after repair: setup 5.4 ps, hold 5.0 ps, 47 slew violations

Its route met DRT-1231 on ``ring_node/copy_crossing/held_data[5]$_DFFE_PP_/SE``
as run2's did, routed that pin's net (``net7026``) again in guides from
its old wire and ended with 60 markers (``FLW-1531``); the round's
session read setup +5.4 ps and hold +5.0 ps on the repair's parasitics.
The reroute session ended with none (``FLW-1527``), and the round wrote
``eco.odb`` about 2 h after the detailed route had ended. Round 2
(``eco2.tcl``) had started when the make was stopped with the session;
its log was not read. The build folder holds the databases up to
``eco.odb``, from which the make goes on while the folder is kept.
