Runs
====

One row per run of the flow that reached a stage and told us something. WNS,
TNS and hold are in ps at the stage's own timing (placement: estimated
parasitics, ideal clocks, SS for setup and FF for hold). Overflow is global
placement's final overflow. Cells and area exclude fill and taps. Records of
the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-1
     - sct_tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 26,400
     - 3,350
     - :doc:`tile_synthesis`
   * - place-1
     - sct_tile
     - 3_3 (failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`tile_placement`
   * - place-2
     - sct_tile
     - 3_5 (failed, DPL-0008)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`tile_placement`
   * - place-3
     - sct_tile
     - global placement
     - -2081
     - -2081
     - +2.4
     - < 0.1
     - -
     - 25,750
     - 3,539
     - :doc:`tile_placement`
   * - place-4
     - sct_tile
     - global placement
     - -24.3
     - -1266
     - +2.4
     - < 0.1
     - -
     - 25,744
     - 3,538
     - :doc:`tile_placement`
   * - synth-1
     - sct_top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 31,107 own
     - 6,830 own
     - :doc:`top_synthesis`
   * - place-5
     - sct_tile
     - global placement
     - +22.4
     - 0
     - -1.5
     - < 0.1
     - -
     - 26,106
     - 3,547
     - :doc:`tile_placement`
   * - place-1
     - sct_top
     - 3_3 (failed, GPL-0305)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_placement`
   * - place-2
     - sct_top
     - 3_3 (failed, RSZ-2008)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_placement`
   * - place-3
     - sct_top
     - 3_5 (failed, DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_placement`
   * - place-4
     - sct_top
     - 3_5 (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_placement`
   * - place-5
     - sct_top
     - 3_5 (failed, DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_placement`
   * - place-6
     - sct_top
     - detailed placement
     - -189.2
     - -6722
     - -12.2
     - -
     - -
     - 34,319
     - 5,244
     - :doc:`top_placement`
   * - place-7
     - sct_top
     - placement and repair
     - -13.3
     - -13.3
     - -11.5
     - -
     - -
     - 34,495
     - 5,266
     - :doc:`top_placement`
   * - cts-1
     - sct_tile
     - 4_1 (failed, DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`tile_clock_tree`
   * - cts-2
     - sct_tile
     - clock tree
     - -42.0
     - -69.8
     - +8.3
     - -
     - -
     - -
     - -
     - :doc:`tile_clock_tree`
   * - cts-4
     - sct_tile
     - clock tree
     - -45.5
     - -76.2
     - +9.8
     - -
     - -
     - -
     - -
     - :doc:`tile_clock_tree`
   * - cts-6
     - sct_tile
     - clock tree
     - -8.6
     - -9.0
     - +8.5
     - -
     - -
     - -
     - -
     - :doc:`tile_clock_tree`
   * - cts-9
     - sct_tile
     - clock tree
     - -6.3
     - -34.6
     - +8.5
     - -
     - -
     - -
     - -
     - :doc:`tile_clock_tree`
   * - cts-10
     - sct_tile
     - clock tree
     - +4.7
     - 0
     - +6.3
     - -
     - -
     - 33,420
     - 4,048
     - :doc:`tile_clock_tree`
   * - route-1
     - sct_tile
     - final, GDS, sign-off
     - +10.7
     - 0
     - -1.3 (SS)
     - 0 (route)
     - 0
     - 33,314
     - 4,043
     - :doc:`tile_route`
   * - route-2
     - sct_tile
     - final, GDS, sign-off
     - +17.5
     - 0
     - +3.7
     - 0 (route)
     - 0
     - 33,385
     - 4,053
     - :doc:`tile_route`
   * - signoff-1
     - sct_tile
     - sign-off of route-2, PASS
     - +17.5
     - 0
     - +3.7
     - 0 (route)
     - 0
     - 33,385
     - 4,053
     - :doc:`tile_signoff`
   * - place-8
     - sct_top
     - placement and repair, routed tile views
     - +10.7
     - 0
     - -61.4
     - -
     - -
     - 35,265
     - 5,256
     - :doc:`top_placement`
   * - cts-1
     - sct_top
     - clock tree and repair
     - -0.4
     - -0.8
     - -9.6 (func), -45.0 (shift)
     - -
     - -
     - 44,172
     - 6,007
     - :doc:`top_route`
   * - grt-1
     - sct_top
     - global route (stopped, overflow)
     - -
     - -
     - -
     - 271 at round 25
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-2
     - sct_top
     - global route (stopped, overflow)
     - -
     - -
     - -
     - 27,336 at round 5
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-3
     - sct_top
     - global route (stopped by its gate)
     - -57.3
     - -
     - -9.3
     - 0
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-4
     - sct_top
     - global route and repair
     - -49.7
     - -974.6
     - +3.0
     - 0
     - -
     - 46,429
     - 6,317
     - :doc:`top_route`
   * - route-1
     - sct_top
     - final, GDS, sign-off (FAIL, misses pending)
     - -98.0
     - -4,016
     - -30.7
     - 0 (route)
     - -
     - 46,429
     - 6,317
     - :doc:`top_route`
   * - signoff-1
     - sct_top
     - whole sign-off of route-1, flat timing
     - -98.0 (flat -629.5)
     - -4,016
     - -30.7 (flat -56.3)
     - -
     - -
     - 46,429
     - 6,317
     - :doc:`top_signoff`
   * - signoff-2
     - sct_tile
     - sign-off of route-2 with the RTL checks waiting for reset, PASS (recorded)
     - +17.5
     - 0
     - +3.7
     - 0 (route)
     - 0
     - 33,385
     - 4,053
     - :doc:`tile_signoff`
   * - place-9
     - sct_top
     - placement and repair, tile views with pin wire and slew limit, lockups in RTL
     - +28.3
     - 0
     - -79.4
     - -
     - -
     - 37,379
     - 6,125
     - :doc:`top_route`
   * - cts-2
     - sct_top
     - clock tree (stopped: -macro_clustering_size 1 left the tiles' tree empty)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - cts-3
     - sct_top
     - clock tree (stopped in the port-register hook)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - cts-4
     - sct_top
     - clock tree and repair, hold margin 15 ps (9,237 hold buffers)
     - +22.2
     - 0
     - +8.2
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - cts-5
     - sct_top
     - clock tree and repair, hold margin 5 ps (6,670 hold buffers)
     - +22.2
     - 0
     - -0.9
     - -
     - -
     - 46,632
     - 6,898
     - :doc:`top_route`
   * - grt-5
     - sct_top
     - global route of cts-4, 15% reserve (stopped at round 22)
     - -
     - -
     - -
     - not converging
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-6
     - sct_top
     - global route of cts-5, 15% reserve (stopped at round 24)
     - -
     - -
     - -
     - 1,247 edges at round 20
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-7
     - sct_top
     - global route of cts-5, 5% reserve (stopped: the router dropped a clock rule and began its rounds again)
     - -
     - -
     - -
     - 141 edges at round 25
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-8
     - sct_top
     - as grt-7, overflow allowed after 20 rounds (stopped: rounds begun again twice)
     - -
     - -
     - -
     - 357 edges at round 15
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-9
     - sct_top
     - global route of cts-5, 5% reserve, no clock rules, overflow allowed after 30 rounds; the flow's repair on global-route parasitics stopped at 22,000 of 48,000 nets after 50 minutes
     - -
     - -
     - -
     - 4,090 (M6 3,997), 107 edges at round 25
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-10
     - sct_top
     - as grt-9, repair moved into the stage hook (stopped: the flow's closing incremental route allows no overflow, GRT-0116)
     - -
     - -
     - -
     - as grt-9
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-11
     - sct_top
     - as grt-10, 20 rounds, every route of the stage allowing overflow (stopped: EST-0005 after the antenna pass)
     - -
     - -
     - -
     - as grt-9
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-12
     - sct_top
     - as grt-11, no repair and no incremental route (stopped: EST-0005 after the antenna pass)
     - -
     - -
     - -
     - as grt-9
     - -
     - -
     - -
     - :doc:`top_route`
   * - grt-13
     - sct_top
     - one route of 10 rounds, overflow allowed, no repair, no antenna pass; detailed-routed as route-2
     - -318.3
     - -
     - -96.7
     - 339 edges at round 10
     - -
     - 46,632
     - 6,898
     - :doc:`top_route`
   * - route-2
     - sct_top
     - detailed route of grt-13 (stopped at pass 7, not converging)
     - -
     - -
     - -
     - -
     - 8,984 markers
     - 46,632
     - 6,898
     - :doc:`top_route`
   * - exp-spine35
     - sct_top
     - trial: spine 35 um high, floorplan to global route (not kept)
     - -508.7
     - -
     - -240.7
     - 1,168 edges at round 10, 4,434 tracks
     - -
     - -
     - -
     - :doc:`top_route`
   * - exp-ch12
     - sct_top
     - trial: channels 11.9 um, floorplan to global route (not kept)
     - -279.7
     - -
     - -90.6
     - 0
     - -
     - -
     - -
     - :doc:`top_route`
   * - signoff-3
     - sct_tile
     - sign-off of route-2 with the feed points of the top's 11.9 um channels, PASS (recorded)
     - +17.5
     - 0
     - +3.7
     - 0 (route)
     - 0
     - 33,385
     - 4,053
     - :doc:`tile_signoff`
   * - place-10
     - sct_top
     - placement and repair, channels 11.9 um (die 463.975 x 394.3 um)
     - +9.8
     - 0
     - -69.7
     - < 0.1
     - -
     - 37,491
     - 6,154
     - :doc:`top_route`
   * - cts-6
     - sct_top
     - clock tree and repair of place-10, hold margin 5 ps
     - +29.8
     - 0
     - +2.4
     - -
     - -
     - 46,100
     - 6,885
     - :doc:`top_route`
   * - grt-14
     - sct_top
     - global route of cts-6 with the flow's repair on global-route parasitics (repair_timing 70 min, 1,696 hold buffers)
     - -31.1
     - -96.1
     - -23.1
     - 0 at the main route; the incremental routes after repair left some (GRT-0115)
     - -
     - 48,926
     - 7,178
     - :doc:`top_route`
   * - route-3
     - sct_top
     - detailed route of grt-14 (12 threads, 90 minutes, clean at pass 22; before the ECO: setup -87.0 ps, hold -42.8 ps, 97 slew misses on extracted wires)
     - -87.0
     - -
     - -42.8
     - -
     - 0
     - 48,926
     - 7,178
     - :doc:`top_route`
   * - eco-3
     - sct_top
     - ECO of route-3: tie cells for cmd_op[1], repair met setup (+5.3 ps at its margin), hold -11.7 ps at its margin; its detailed route stopped (2,670,048 markers after its first pass, extraction in the same session)
     - +5.3
     - 0
     - -11.7
     - -
     - stopped
     - -
     - -
     - :doc:`top_route`
   * - final-3
     - sct_top
     - route-3 passed on with SCT_TOP_ECO_REPAIR=0, final database, GDS and SPEF
     - -87.0
     - -
     - -42.8
     - -
     - 0
     - 48,926
     - 7,178
     - :doc:`top_signoff`
   * - signoff-3 (top)
     - sct_top
     - whole sign-off of final-3, FAIL (recorded): setup, output setup, hold, slew, port skew, clock slew open; IR 1.41% / 1.91%
     - -87.0
     - -
     - -42.8
     - 0 (route)
     - 0
     - 48,926
     - 7,178
     - :doc:`top_signoff`
   * - eco-4
     - sct_top
     - ECO of route-3 with extraction in its own session: the same repair as eco-3; stopped at its detailed route's fourth pass (797 markers after the third) when the session ended
     - +5.3
     - 0
     - -11.7
     - -
     - stopped
     - -
     - -
     - :doc:`top_route`
   * - eco-5
     - sct_top
     - eco-4 again (``make top-eco``): the same repair, routed to no marker, but eco.tcl was edited while it ran and its last lines failed to parse, so no database was written
     - +5.3
     - 0
     - -11.7
     - -
     - 0 (lost)
     - -
     - -
     - :doc:`top_route`
   * - eco-6
     - sct_top
     - ECO with clock mends: local buffers at two clock pins over 60 ps of slew, a three-buffer clock branch for the south band's port registers; routed to no marker in 53 minutes
     - +2.5
     - 0
     - +5.0
     - -
     - 0
     - 49,316
     - 7,216
     - :doc:`top_route`
   * - final-6
     - sct_top
     - final report of eco-6 on its extraction: repair buffers sized on unannotated nets, and the branch later than the tree it replaced
     - -649.6
     - -53,258.5
     - -92.4
     - -
     - 0
     - 49,316
     - 7,216
     - :doc:`top_route`
   * - eco-7
     - sct_top
     - ECO with placement estimates under the SPEF and no clock branch: repair_timing stopped with GRT-0703 in its setup pass
     - -49.1
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - eco-8
     - sct_top
     - ECO on the SPEF alone, without repair_design: ties, local buffers at two slow clock pins, repair_timing; routed to no marker in 72 minutes
     - +5.3
     - 0
     - -11.7
     - -
     - 0
     - 49,253
     - 7,206
     - :doc:`top_route`
   * - final-8
     - sct_top
     - final report of eco-8 on its extraction (func: SS setup, FF hold): worse than route-3 without ECO
     - -232.4
     - -8,786.2
     - -47.5
     - -
     - 0
     - 49,253
     - 7,206
     - :doc:`top_route`
   * - partial sign-off of final-8
     - sct_top
     - signoff run --only slack,clocks,electrical (not a sign-off): setup -232.4 ps SS, -67.9 ps TT; hold -13.9 ps FF; 129 slew pins; port skew 128.1 ps; clock slew met
     - -232.4
     - -
     - -13.9
     - -
     - -
     - 49,253
     - 7,206
     - :doc:`top_route`
   * - signoff of final-8
     - sct_top
     - whole sign-off of final-8, SIGNOFF OPEN (recorded): 26 checks pass; slack, clocks, electrical open as in signoff/pending; IR 1.41% / 1.91%, power 98.31 mW
     - -232.4
     - -
     - -13.9
     - 0 (route)
     - 0
     - 49,253
     - 7,206
     - :doc:`top_signoff`
   * - eco-9
     - sct_top
     - ECO of route-3: nets of cells resized in place routed again; slew by driver sizing (80 -> 67 pins); setup by sizing alone (-87.0 -> -0.5 ps in the session); 310 hold buffers; 797 nets rerouted
     - -0.5
     - -
     - -11.1
     - -
     - 0
     - -
     - -
     - :doc:`top_route`
   * - final-9
     - sct_top
     - final stage on eco-9; partial sign-off run (slack, clocks, electrical; not a sign-off): setup -315.5 ps SS (rerouted net of a sized AND2x6), -100.7 ps TT; hold -10.4 ps FF; 98 slew pins, worst 1.5 ns behind a hold buffer; port skew 115.4 ps
     - -315.5
     - -11,682.8
     - -10.4
     - -
     - 0
     - 49,252
     - 7,209
     - :doc:`top_route`
   * - eco-10
     - sct_top
     - ECO of route-3: setup by threshold-voltage swaps alone (193, -87.0 -> -23.3 ps in the session, no net rerouted by them); 313 hold buffers moved to their loads; ties and clock-pin buffers; 303 nets rerouted, no violation
     - -23.3
     - -
     - -10.8
     - -
     - 0
     - -
     - -
     - :doc:`top_route`
   * - final-10
     - sct_top
     - final stage on eco-10; partial sign-off run (slack, clocks, electrical; not a sign-off): setup -19.8 ps SS, met TT; output setup -27.1 ps; hold -12.2 ps FF; 82 slew pins, worst 0.532 ns; port skew 126.2 ps; clock slew met
     - -19.8
     - -33.2
     - -12.2
     - -
     - 0
     - 49,255
     - 7,202
     - :doc:`top_route`
   * - signoff of final-10
     - sct_top
     - whole sign-off of final-10, SIGNOFF OPEN (recorded): 26 checks pass; slack, clocks, electrical open as in signoff/pending; IR 1.41% / 1.91%, power 98.31 mW; 51 minutes at -j 10
     - -27.1
     - -
     - -12.2
     - 0 (route)
     - 0
     - 49,255
     - 7,202
     - :doc:`top_signoff`
   * - eco2-2
     - sct_top
     - second ECO round on eco-10's extraction (trial, superseded by eco2-3): clock branch for the challenge's port registers tapped in the spine (clknet_2_2_0_clk_regs); 198 hold buffers off the challenge inputs; 51 repeaters; 23 hold buffers; 76 nets rerouted, no violation
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`top_route`
   * - final-11
     - sct_top
     - final stage on eco2-2; partial sign-off run (not a sign-off): port skew met at SS, TT and FF; slew 6 pins, worst 1.051 ns; setup -57.0 ps and hold -25.8 ps FF, -27.0 ps SS, from the tap net rerouted in the spine (46 -> 109 um, half the register tree 36 ps later at FF)
     - -57.0
     - -192.5
     - -25.8
     - -
     - 0
     - 49,138
     - 7,204
     - :doc:`top_route`
   * - eco2-3
     - sct_top
     - second ECO round as committed: branch tapped at the register tree's root input in the channel (6 repeaters, 7 delay cells); 232 hold buffers off the challenge inputs; 52 repeaters; 23 hold buffers; 77 nets rerouted, no violation after 48 minutes; 3 nets detoured over 2.5 times their pins' spread
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`top_route`
   * - final-12
     - sct_top
     - final stage on eco2-3; partial sign-off run (not a sign-off): hold met in both modes at every corner; port skew met; output setup -3.3 ps (1 ep.); setup -118.5 ps on one path through a detoured net; slew 5 / 3 / 3 pins (SS / TT / FF), worst 0.874 ns
     - -118.5
     - -118.5
     - +1.1
     - -
     - 0
     - 49,111
     - 7,203
     - :doc:`top_route`
   * - signoff of final-12
     - sct_top
     - whole sign-off of final-12, SIGNOFF OPEN (recorded): 27 checks pass, clocks among them (port skew met); hold met; slack and electrical open as in signoff/pending (setup -118.5 ps on one endpoint, output setup -3.3 ps, slew 5 / 3 / 3 pins); IR 1.41% / 1.91%, power 98.35 mW; 37 minutes at -j 10
     - -118.5
     - -
     - +1.1
     - 0 (route)
     - 0
     - 49,111
     - 7,203
     - :doc:`top_signoff`
   * - eco3-1
     - sct_top
     - third ECO round on eco2-3's extraction: the three detoured nets lose the second round's repeaters and are routed over their tiles on M7 in guides of their own (100.1, 96.8 and 89.5 um); 25 threshold-voltage swaps (9 for setup, 16 for slew); no global route; no violation after 16 minutes of detailed routing
     - +10.9
     - -
     - +1.1
     - -
     - 0
     - -
     - -
     - :doc:`top_route`
   * - final-13
     - sct_top
     - final stage on eco3-1; partial sign-off run (not a sign-off): setup, output setup, hold, slew and clocks met at every corner in both modes; only final-12's pending rows failed, as rows under which nothing failed
     - +10.9
     - 0
     - +1.1
     - -
     - 0
     - 49,108
     - 7,202
     - :doc:`top_route`
   * - signoff of final-13 on views-1
     - sct_top
     - whole sign-off of final-13 on the tile views as then written (without wires), SIGNOFF PASS, 29 checks; void: the views' clock-to-output arcs were 41 to 93 ps short; 31 minutes at -j 10
     - +10.9
     - -
     - +1.1
     - 0 (route)
     - 0
     - 49,108
     - 7,202
     - :doc:`top_signoff`
   * - views-2
     - sct_tile
     - timing views of route-2 written again with the routed wires read from its SPEF (one session a corner); clock-to-output arcs 41 to 93 ps longer at SS than views-1; LEF unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_signoff`
   * - signoff of final-13
     - sct_top
     - whole sign-off of final-13 on views-2, SIGNOFF OPEN (recorded): 27 checks pass, hold and clocks among them; setup -95.8 ps on 180 paths from the tiles into the adder tree, slew 9 pins at SS; IR 1.41% / 1.91%, power 98.35 mW; 35 minutes at -j 10
     - -95.8
     - -6,423
     - +1.1
     - 0 (route)
     - 0
     - 49,108
     - 7,202
     - :doc:`top_signoff`
   * - rebuild-cts
     - sct_top
     - clock tree and repair of place-10 on views-2, in a build folder of its own (committed flow at a2fd499): tiles' flip-flops -4.2 ps from the top's registers at SS; port registers' mean 44.5 ps later than at cts-6
     - -16.7
     - -
     - -24.5
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - rebuild-grt
     - sct_top
     - global route of rebuild-cts with the flow's repair (repair_timing 23 min, 805 hold buffers), no overflow at the main route, GRT-0115 after the repair as in grt-14; worst setup on the round-sum outputs, worst hold on the challenge's inputs, no path out of the tiles among the worst
     - -50.6
     - -225.7
     - -29.9
     - 0 at the main route (GRT-0115 after repair)
     - -
     - 47,800
     - 7,093
     - :doc:`top_route`
   * - rebuild-route
     - sct_top
     - detailed route of rebuild-grt (12 threads, 64 passes, 68 minutes): 4 markers left on tree/net6803 (M6 shorts and V6 cut spacing against tile 13); on extracted wires setup -88.4 ps, hold -60.9 ps, 118 slew pins (read by its ECO)
     - -88.4
     - -
     - -60.9
     - -
     - 4
     - -
     - -
     - :doc:`top_route`
   * - rebuild-eco
     - sct_top
     - first ECO round of rebuild-route, in its session: 352 threshold-voltage swaps, 975 hold buffers at their loads: setup -47.5 ps, hold -19.4 ps, 96 slew pins on its parasitics; its detailed route stopped with the session and not taken up again
     - -47.5
     - -
     - -19.4
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - eco4-1
     - sct_top
     - fourth ECO round on final-13 (eco3-1): 323 repeaters at tile outputs, 306 cells sized or swapped, 1 hold buffer (setup +10.2 ps, hold +5.0 ps in its session); the 745 changed nets routed by incremental global route and detailed route (45 minutes, clean), 34 of them detoured to 2.5 to 3.5 times their pins' spread; final stage report setup -633.0 ps, hold -20.5 ps, 94 slew pins: set aside
     - -633.0
     - -52,497
     - -20.5
     - -
     - 0
     - 49,432
     - -
     - :doc:`top_route`
   * - eco4-5
     - sct_top
     - fourth ECO round as eco4-1, the changed nets routed by the detailed router alone in guides from their old wires (41 minutes, 10 passes, clean, no detour); eco4-2 to eco4-4 had stopped on DRT-0222 (two one-pin clock nets left by eco-10)
     - +10.2 (session)
     - -
     - +5.0 (session)
     - -
     - 0
     - 49,432
     - 7,257
     - :doc:`top_route`
   * - final-14
     - sct_top
     - final stage on eco4-5; partial sign-off run (not a sign-off): setup -63.2 ps at SS on 82 endpoints out of the tiles (final-13: -95.8 ps, 180), hold met, no slew pin over, clocks pass; 2.40% SLVT, keep-out empty
     - -63.2
     - -2,118
     - met
     - -
     - 0
     - 49,432
     - 7,257
     - :doc:`top_route`
   * - signoff of final-14
     - sct_top
     - whole sign-off of final-14, SIGNOFF OPEN (recorded): 28 checks pass, electrical (slew), hold and clocks among them; setup -63.2 ps on 82 paths from the tiles into the adder tree; IR 1.41% / 1.91%, power 98.37 mW; 54 minutes at -j 9 beside other runs. Flat run of final-14: setup -69.3 ps across tile boundaries, tiles' flip-flops 43.9 ps after the top's registers
     - -63.2
     - -2,118
     - +5.0
     - 0 (route)
     - 0
     - 49,432
     - 7,257
     - :doc:`top_signoff`
   * - eco5-1
     - sct_top
     - trial outside the committed flow: eco4.tcl again on final-14's own extracted wires (12 threads, beside the sign-off): 4 more repeaters, 368 cells sized or swapped, setup -63.2 -> -36.8 ps on 6 endpoints in its session; detailed route of 295 nets clean, no detour; then stopped on a garbled command, the script's comments having been edited while it ran: database not used
     - -36.8 (session)
     - -
     - +5.0 (session)
     - -
     - 0
     - -
     - -
     - :doc:`top_route`
   * - eco5-2
     - sct_top
     - fifth ECO round, ``make top-eco5``: eco4.tcl again on eco4.odb and its own extracted wires (eco5-1 run again on an unchanged script, 12 threads): 4 repeaters, 275 cells sized or swapped, session -63.2 -> -36.8 ps; 295 nets routed again in 33 minutes, clean, no detour
     - -36.8 (session)
     - -
     - +5.0 (session)
     - 0 (route)
     - 0
     - -
     - -
     - :doc:`top_route`
   * - final-15
     - sct_top
     - final stage on eco5-2; partial sign-off run (not a sign-off): setup -43.5 ps at SS on 7 endpoints, hold met, clocks pass, 1 pin over the slew limit (g_tile[3].tile/scan_in[4], 320.2 ps)
     - -43.5
     - -132
     - +5.0
     - -
     - 0
     - 49,436
     - 7,265
     - :doc:`top_route`
   * - eco6-1
     - sct_top
     - sixth ECO round, ``make top-eco6``: 51 nets of the failing paths routed again on M6 and M7 along their old course, hold buffers at 3 tile rst_n pins; 29 minutes of detailed route, clean; session after extraction -43.3 ps; 39 other nets moved by the detailed router
     - -43.3 (session)
     - -
     - +5.0 (session)
     - 0 (route)
     - 0
     - 49,439
     - -
     - :doc:`top_route`
   * - final-16
     - sct_top
     - final stage on eco6-1; partial sign-off run (not a sign-off): setup -43.3 ps at SS on 6 endpoints, hold met, clocks pass, 3 pins over the slew limit at SS (challenge/_356_/A and _268_/C at 356.5 ps, moved by the detailed router; scan_in[4])
     - -43.3
     - -126
     - +5.0
     - -
     - 0
     - 49,439
     - -
     - :doc:`top_route`
   * - eco7-1
     - sct_top
     - seventh ECO round, ``make top-eco7``: up to 5 paths per endpoint; 13 repeaters after weak drivers of long wires, 59 nets up to M6 and M7, nets near the slew limit included; 82 nets routed in 29 minutes, clean, no detour; session after extraction -23.0 ps, 4 slew pins
     - -23.0 (session)
     - -
     - +5.0 (session)
     - 0 (route)
     - 0
     - 49,452
     - 7,267
     - :doc:`top_route`
   * - final-17
     - sct_top
     - final stage on eco7-1; partial sign-off run (not a sign-off): setup -23.0 ps at SS on 6 endpoints, hold met, clocks pass, 4 pins over the slew limit at SS (wire4074/A 337.5 ps, g_tile[5].tile/ld_data[97], tree/_3730_/A, g_tile[3].tile/scan_in[4])
     - -23.0
     - -67
     - +5.0
     - -
     - 0
     - 49,452
     - 7,267
     - :doc:`top_route`
   * - eco8-1
     - sct_top
     - eighth ECO round, ``make top-eco8``: 16 repeaters halfway along the old routes of long wires (4 for loads near the slew limit, 12 for loads on paths under 10 ps behind 25 ps of wire or more); 32 nets routed in 23 minutes, clean, no detour; session after extraction -17.3 ps, no slew pin over
     - -17.3 (session)
     - -
     - +5.0 (session)
     - 0 (route)
     - 0
     - 49,468
     - 7,269
     - :doc:`top_route`
   * - final-18
     - sct_top
     - final stage on eco8-1; partial sign-off run (not a sign-off): setup -17.3 ps at SS on 3 endpoints (TNS -0.039 ns), electrical passes (no slew pin over), hold met
     - -17.3
     - -39
     - +5.0
     - -
     - 0
     - 49,468
     - 7,269
     - :doc:`top_route`
   * - eco9-1
     - sct_top
     - ninth ECO round, ``make top-eco9``: eco4.tcl again on eco8.odb and its own extracted wires: 2 repeaters on scan nets near the slew limit, 32 cells sized or swapped, session -17.3 -> -6.3 ps; 25 nets routed in 22 minutes, clean, no detour
     - -6.3 (session)
     - -
     - +5.0 (session)
     - 0 (route)
     - 0
     - 49,470
     - 7,270
     - :doc:`top_route`
   * - final-19
     - sct_top
     - final stage on eco9-1; partial sign-off run (not a sign-off): setup -3.0 ps at SS on 1 endpoint, electrical passes, hold met; 2.88% SLVT, keep-out empty, scan 12 of 12
     - -3.0
     - -3
     - +5.0
     - -
     - 0
     - 49,470
     - 7,270
     - :doc:`top_route`
   * - signoff of final-19
     - sct_top
     - whole sign-off of final-19, SIGNOFF OPEN (recorded): 28 checks pass, electrical, hold, clocks, equiv, gatesim, LVS, DRC among them; setup -3.0 ps on 1 path from a tile into the adder tree; IR 1.41% / 1.91%, power 98.37 mW; 54 minutes at -j 9 beside the flat run and the hand-off views. Flat run of final-19: setup -9.7 ps across tile boundaries and -34.0 ps on input ports, functional hold met, shift hold -124.7 ps inside the tiles, tiles' flip-flops 45.0 ps after the top's registers
     - -3.0
     - -3
     - +5.0
     - 0 (route)
     - 0
     - 49,470
     - 7,270
     - :doc:`top_signoff`
   * - eco10-1
     - sct_top
     - tenth ECO round, ``make top-eco10``: a BUFx2 (SL) delay buffer at the clock pin of tree/level_e2[87], [91], [86] and level_e0[216]; 7 nets routed clean; session after extraction setup +10.0 ps, hold +5.0 ps
     - +10.0 (session)
     - 0
     - +5.0 (session)
     - 0 (route)
     - 0
     - -
     - -
     - :doc:`top_route`
   * - signoff of final-20
     - sct_top
     - two whole sign-off runs of final-20 (recorded): the first SIGNOFF FAIL on the stale pending row of final-19 only, the second, with the row removed, SIGNOFF PASS, 29 checks; IR 1.41% / 1.91%, power 98.38 mW; flat run: shift hold inside the tiles -124.7 ps before the tile's shift exceptions, +13.4 ps after
     - +10.0
     - 0
     - +5.0
     - 0 (route)
     - 0
     - 49,474
     - 7,271
     - :doc:`top_signoff`
   * - signoff-4
     - sct_tile
     - whole sign-off of route-2 with the shift SDC's crossing exceptions, SIGNOFF PASS (recorded)
     - +17.5
     - 0
     - +5.1
     - 0
     - 0
     - 33,385
     - 4,053
     - :doc:`tile_signoff`
   * - eco11-1
     - sct_top
     - eleventh ECO round, ``make top-eco11``: the two clock buffers without loads (clk_local7455, clk_local7456) removed, their leaf routed again clean
     - +10.0 (probe)
     - 0
     - +5.0 (probe)
     - 0 (route)
     - 0
     - -
     - -
     - :doc:`top_route`
   * - signoff of final-21
     - sct_top
     - whole sign-off of final-21, SIGNOFF PASS (recorded), 29 checks; IR sum 1.63% / 2.14%; flat run: only the input-port budgets miss (-33.9 ps, DR-11), shift hold met; scan 12 of 12, keep-out empty, SLVT 2.88%
     - +10.0
     - 0
     - +5.0
     - 0 (route)
     - 0
     - 49,472
     - 7,270
     - :doc:`top_signoff`
   * - clean-1
     - both
     - ``make signoff`` in a clean clone: tile to its views, then the top's floorplan stopped (FLW-0960) on an 80.553 um tile; with the outline fixed, the tile was built again (same die and core as route-2, views 80.894 um), and the top passed its floorplan and placement; run on (commit ``f131c3c``, then ``a87075b`` for the ECO rounds' pass-through), it built the tree balanced on the views with wires (-0.2 ps), global route -40.0 ps setup / -23.8 ps hold, detailed route to 4 markers (shorts and cut spacing of tree/net6779 on M6 and V6 where it crosses tile 13), and the first three ECO rounds; routed, the tiles' flip-flops read 45.4 ps after the top's registers (DR-11, traced in :doc:`top_route`); the fourth and fifth ECO rounds left setup -11.7 ps and hold +5.0 ps in their own sessions and 1 route marker. A sign-off run of its tile (not recorded) failed electrical (776 slew pins behind inverters of a constant) and crossings (chain 7's end); both mended in ``7ef238b``, and the make was stopped in the sixth ECO round and started again from the tile's tree (:doc:`tile_route`)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`tile_route`
   * - run1
     - both
     - ``make signoff`` in a clean clone of ``c96a27c`` (the ring-reset mends; flow files as at ``cfadd27``): the tile to its views (detailed route 0 markers in 67 minutes on 6 threads, its ECO round routed again to 0), and a sign-off run of that tile, not recorded: every check passed but ``record`` (cell area 3,931.7 against 4,053.1 um2 and power 3.733 against 3.501 mW recorded for signoff-4), setup +9.8 ps, hold +9.1 ps; the top placed, treed and routed to 0 markers, its first two ECO rounds routed to 0 markers; the third ECO round (input: setup +2.1 ps, hold +3.9 ps in its own session) crashed OpenROAD with signal 11 in ``grt::GlobalRouter::addDirtyNet`` under ``repair_timing``'s Vt swap, which stopped the make; with ``repair_timing`` inside an incremental global route (``9054c5f``) the make went on: round 3 (Vt swaps only, no route), rounds 4 to 6 routed to 0 markers, round 7 stopped on DRT-1231 and, once that pin's net was routed again (``9dbc026``), ended with 54 markers, which round 8's route cleared (session after extraction: setup +15.3 ps, hold +4.6 ps); with ``f8c33e4`` (markers routed again, a round with markers stops) the make was started again from round 7; rounds 7 to 10 then passed, round 11 stopped with FLW-1503 and passed with ``bbfff26`` (+15.2 ps, +5.1 ps, 0 markers); the tile's ECO stage was run again with the skew repair (signoff-6), whose abstract differs, so the top is to be built again from synthesis (:doc:`ring_reset`)
     - +9.8 (tile)
     - 0
     - +9.1 (tile)
     - -
     - 0
     - 30,131 (tile)
     - 3,932 (tile)
     - :doc:`ring_reset`
   * - signoff-5
     - sct_tile
     - ``signoff run signoff/sct_tile.toml -j 3 --record`` from the project root on run1's tile: SIGNOFF PASS, 27 checks passed; IR drop 0.208% / 0.173%, power 3.73 mW at TT (:doc:`ring_reset`)
     - +9.8
     - 0
     - +9.1
     - -
     - 0
     - 30,131
     - 3,932
     - :doc:`ring_reset`
   * - signoff-6
     - sct_tile
     - run1's tile with its ECO stage run again with the flip-flop skew repair (``3111978``; flip-flop skew 29.2 ps at SS in the flow's final report, 67.6 before), ``signoff run signoff/sct_tile.toml -j 12 --record`` from the project root: SIGNOFF PASS, 27 checks passed; IR drop 0.213% / 0.183%, power 3.78 mW at TT (:doc:`ring_reset`)
     - +3.9
     - 0
     - +4.8
     - -
     - 0
     - 30,358
     - 3,948
     - :doc:`ring_reset`
   * - run2
     - both
     - ``make signoff`` in a clean clone of ``35326d7`` on a new machine: the tile to its views with the same figures as run1's repaired tile (route 0 markers in 62 minutes on 6 threads; ECO input setup +4.0 ps, hold -6.5 ps, skew 67.9 ps; the same 22 gate buffers and delay cells; final report setup +3.9 ps, hold +5.3 ps, skew 29.2 ps at SS, 0 markers), ``make physical-tile`` (30,358 logic cells, 63.74%, PASS) and ``make scan-final-tile`` (8 of 8, PASS); the top synthesised, placed, treed (setup -18.3 ps, hold +4.5 ps), globally routed (-21.7 ps, +5.0 ps) and routed to 0 markers in 47 minutes on 12 threads; its first ECO round (input -32.1 ps, -29.5 ps; after repair +5.4 ps, +5.0 ps with 294 hold buffers) stopped in detailed route on DRT-1231 (``ring_node/copy_crossing/held_data[5]$_DFFE_PP_/SE``, a pin of a net the round did not touch), which stopped the make; run again with ``365b5d7`` the round routed that net again and ended with 60 markers, none after its reroute session; the make stopped in round 2 with the session (:doc:`ring_reset`)
     - +3.9 (tile)
     - 0
     - +5.3 (tile)
     - -
     - 0
     - 30,358 (tile)
     - 3,948 (tile)
     - :doc:`ring_reset`
   * - signoff-7
     - sct_tile
     - run2's tile, ``signoff run signoff/sct_tile.toml -j 3 --record`` from the project root: SIGNOFF PASS, 27 checks passed, every figure as in signoff-6 (``runs/signoff.csv`` unchanged); IR drop 0.213% on VDD (VSS not read), power 3.78 mW at TT (:doc:`ring_reset`)
     - +3.9
     - 0
     - +4.8
     - -
     - 0
     - 30,358
     - 3,948
     - :doc:`ring_reset`
   * - run3
     - sct_tile
     - ``make tile-final`` and ``make tile-final-views tile-final-picture`` in a clean clone of ``352f736`` on another new machine (the clone brought to ``c51cf9f`` before the top's stages): the tile's route 0 markers in 2 h 6 min on 6 threads; the ECO stage's input and its skew repair and hold repair as in run1 and run2 (setup +4.0 ps, hold -6.5 ps, skew 67.9 ps; 22 gate buffers, 42 delay cells, 207 hold buffers); the ECO stage's route 0 markers in 2 h 34 min; final report setup +3.9 ps, hold +5.3 ps, skew 29.2 ps at SS and 21.6 ps at FF, 30,358 logic cells, 3,948.2 um2; views written (obstructions from y = 0.949 um); ``make physical-tile`` (63.74%, PASS) and ``make scan-final-tile`` (8 of 8, PASS); the make synthesised, floorplanned and placed the top and stopped in its clock tree stage with the session (:doc:`ring_reset`)
     - +3.9
     - 0
     - +5.3
     - -
     - 0
     - 30,358
     - 3,948
     - :doc:`ring_reset`
   * - run4
     - both
     - ``make tile-final``, ``make tile-final-views tile-final-picture`` and then ``make signoff`` in a clean clone of ``143a2ae`` on another new machine (the clone brought to ``3582de1`` before the top's stages): the tile's route 0 markers in 1 h 43 min on 6 threads, its ECO stage's route 0 markers in 1 h 49 min, final report as run1's to run3's (setup +3.9 ps, hold +5.3 ps, skew 29.2 ps at SS and 21.6 ps at FF, 30,358 logic cells, 3,948.2 um2); the top treed (setup -18.3 ps, hold +4.5 ps), globally routed (-21.7 ps, +5.0 ps) and routed to 0 markers in 1 h 48 min on 12 threads; its first ECO round as run2's (input -32.1 ps, -29.5 ps, one clock pin over 60 ps at TT buffered; after repair +5.4 ps, +5.0 ps with 294 hold buffers; DRT-1231 retry, 60 markers, none after its reroute session; the round took about 2 h with its extraction); the make was stopped with the session in round 2 (``eco2.tcl``) (:doc:`ring_reset`)
     - +3.9 (tile)
     - 0
     - +5.3 (tile)
     - -
     - 0
     - 30,358 (tile)
     - 3,948 (tile)
     - :doc:`ring_reset`
