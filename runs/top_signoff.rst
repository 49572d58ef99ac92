Top sign-off and flat timing
============================

The first whole sign-off run of the top (``signoff run signoff/sct_top.toml
-j 10``) read route-1 of the top (see :doc:`top_route`), on the tile views of
the tile's signoff-1. It was made without ``--record``. Checks that passed:
lock, design, bench, placement, size, structure (16 listed lockup latches),
coverage, grid, parasitics, corners, crossings (every entry verified but
the three listed as ``other``), exceptions, constrained, sdc, power, IR,
routing, LVS (the SRAMs taken as their LEF pins), mutants, DRC (359 of the
die's 1,794 windows, 48 minutes; 193,945 markers in the 18 rules that stock
blocks break too, not judged), levels (the tile's run says PASS on the same
GDS and RTL) and goals. The run took 49 minutes on 10 threads and ended::

   figures: ... cell_area_um2=6317.4 wire_length_um=9.8901e+05 power_mw=97.45 period_ns=1 setup_slack_ns=-0.098008 hold_slack_ns=-0.030679 ...
   SIGNOFF FAIL sct_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

IR drop with the supply fed at the bumps' strap points (216 on VDD, 189 on
VSS) passed the 3% limit at this level. ``make check-ir-sum`` adds the
tile's::

   | VDD | 0.219 | 2.264 | 2.483 | 3.0 | 0.5 / 2.5 |
   | VSS | 0.231 | 2.907 | 3.138 | 3.0 | 0.5 / 2.5 (top over its share) |
   IR SUM FAIL: the drop of VSS exceeds 3.0 % over both levels

VSS has 63 bumps against VDD's 72 on this lattice, and the top alone is
over its 2.5% share on VSS.

Failed, each now a row in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - cause
   * - slack, setup func SS
     - -98.0 ps, 135 endpoints
     - the ``ld_`` broadcast from the loader into the far tiles, on
       extracted wires; no repair has run on the routed top
   * - slack, output setup func SS
     - -17.9 ps, 4 endpoints
     - ``rsum_e2`` port registers to their ports
   * - slack, hold SS, TT and FF in both modes
     - -16.6, -12.8 and -30.7 ps
     - hold was repaired at SS and FF only, on global-route parasitics; at
       FF the per-tile reset copies into the tiles miss on extracted wires
   * - electrical, slew in every corner and mode
     - 96 pins at SS, worst 1.51 ns
     - the sequencer's enable fan-out to the round-sum registers
   * - clocks, port skew at SS, TT and FF
     - 108 ps against 50 ps, 45 of 648 port registers
     - the top's register skew is 176 ps at SS, and the port registers
       are not balanced as a group
   * - clocks, clock slew at TT
     - 415 ps against 60 ps, 16 pins
     - the leaf of the per-tile reset copies, which sit beside their tiles
   * - equiv and rtl, macros
     - 15 tile inputs
     - the lockup latches between the tiles on chain 7 are added by the
       flow, so ``g_tile[1..15].tile/scan_in[7]`` differ from the RTL and
       the synthesised netlist
   * - rtl, registers
     - 10 undecided
     - every difference runs through the 16 lockup latches
   * - gatesim, all 24 runs
     - stop at 1 ns
     - the tile RTL's own assertion in ``sct_tile_datapath.sv``
       (``operand_pair == issue_pair``) is guarded by ``rst_n`` alone and
       fires from the random start, before the top's reset reaches the tiles
   * - record
     - no row
     - the run was made without ``--record``

Flat timing
-----------

``scripts/spef_stitch.py`` joined the top's SPEF with the tile's, once per
instance (3,770 boundary nets joined, 6,432 tile pins, 485 MB, 26 s), and
``scripts/flat_timing.py`` timed both netlists with it:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - inside a tile, setup / hold (ps)
     - across a tile pin, setup / hold (ps)
   * - func SS
     - -629.5
     - -25.9
     - +41.2 / +20.2
     - -629.5 / -16.4
   * - func FF
     - -341.7
     - -56.3
     - +439.0 / -3.1
     - -341.7 / -56.3
   * - shift SS
     - +947.2
     - -121.8
     - +4,576 / -121.8
     - +4,554 / -16.4
   * - shift FF
     - +970.1
     - -118.7
     - +4,709 / -118.7
     - +4,704 / -56.3

The worst path is the ``ld_`` broadcast again. One ``BUFx24`` drives bit 143
into 14 tiles over 305 fF, and the wire to tile 15 takes 1,383 ps::

   860.38 ^ wire3169/Y (BUFx24_ASAP7_75t_SL)                  fanout 14, 305.29 fF
  2242.94 ^ g_tile[15].tile/hold6285/Y (BUFx2_ASAP7_75t_R)
  2301.18 ^ g_tile[15].tile/u_load/staged_data[143]$_DFF_P_/D

The top's own timing saw -98 ps on the same nets, because the tile's view
gives each input pin only its gate (0.51 fF), while inside the tile the pin
first meets a hold buffer and then the port buffer, about 7 fF of wire
away. The top's repair therefore built far too little tree for these nets.
This is the main finding of the run: the tile's input pins need their first
cell at the pin, and the top's ``ld_`` distribution needs a tree built for
the real load, before the top can close.

Flat skew, flop to flop, early arrival at SS: the tiles' flip-flops from 582
to 762 ps (mean 658 ps), the top's from 534 to 702 ps (mean 566 ps). The
tiles' flip-flops are on average 92 ps later than the top's, so the balance
to the tiles' flip-flops that DR-11 asks for is not met: the tree builder
balanced the tile pins by the views' insertion delay, but the hold buffers
and the tiles' own spread moved both means. Inside the worst tile the skew
is 40.3 ps at SS and 28.9 ps at FF. In ``shift`` OpenSTA reaches only 1,136
of the 55,392 tile flip-flops with a clock (the gated ones sit behind clock
gates whose test enable is held at 1), so the shift rows leave those
registers untimed; the inside-tile hold misses of -122 ps in ``shift`` are
on paths of that partly clocked view and were not traced further.

After this run
--------------

Two of the misses above were answered in the RTL (commit ``fef1a89``; see
the README's note on the RTL freeze), and one in the tile's views:

- The lockup latches of chain 7 between the tiles are in the RTL, so the
  15 tile inputs that the flow rewired no longer differ from it; the
  ``equiv`` and ``rtl`` rows stay in ``signoff/pending`` until a top built
  from that RTL is signed off.
- Every RTL assertion waits for its module's first reset. ``signoff run
  signoff/sct_top.toml --only lock,design,bench,coverage,mutants,gatesim``
  then passed all 24 gate-level runs, on the new synthesised netlist and on
  route-1's final netlist, and the ``gatesim`` rows were removed from
  ``signoff/pending``. The tile's whole sign-off passed again on its
  unchanged layout (signoff-2, recorded).
- The tile's views now give each input pin its routed net's capacitance
  and a 320 ps slew limit, which is what the top's repair lacked on the
  ``ld_`` broadcast.

The other misses wait for the second top (see :doc:`top_route`).

Sign-off of the third top (final-3)
-----------------------------------

``signoff run signoff/sct_top.toml -j 6 --record`` on final-3: route-3 of
the third top (11.9 um channels, :doc:`top_route`) passed to the final
stage with ``SCT_TOP_ECO_REPAIR=0``, so with none of the ECO's repairs.
It ran beside the ECO's detailed route and the flat run, on 15 cores.

Passed, among others: ``equiv`` and ``rtl`` (the 15 lockup latches are in
the RTL, and both pending rows had nothing left to hold), ``gatesim`` (24
of 24), ``crossings``, ``grid``, ``parasitics``, ``corners``, ``lvs``,
``ir`` (216 feed points a rail), ``routing``, ``mutants`` and the SDC
checks. Misses, each a row in ``signoff/pending`` with its figure::

   setup/func/SS         -87.0 ps, 65 endpoints   g_tile[5].tile/ps_e2[18] -> tree/level_e2[86]
   output_setup/func/SS  -21.1 ps, 2 endpoints    tree/rsum_e0[15] -> rsum_e0[15]
   hold/func/TT           -0.6 ps, 1 endpoint     resets/ring_root_n -> resets/tile_ring_rst_n[13]
   hold/func/FF          -18.0 ps, 65 endpoints   resets/tile_ring_rst_n[14] -> resets/tile_ring_rst_n[13]/SI
   hold/shift/TT         -13.4 ps, 22 endpoints   ring_node/write_crossing/held_data[2] -> dst_data[2]
   hold/shift/FF         -42.8 ps, 111 endpoints  resets/tile_ring_rst_n[10] -> g_tile[10].tile/ring_rst_n
   slew (every mode)     97 pins at SS, worst g_tile[4].tile/cmd_op[1] 3.418 ns
   port_skew/clk         124 ps at SS (110.8 TT, 103.2 FF), 39 of 649 port registers
   clock slew, TT        90.4 ps at scan_lockup_tile[11]/CLK, 2 pins

Hold at SS, which route-1 missed by 16.6 ps, now passes in both modes.
DRC passed with no marker on the 376 of the die's 1,880 windows that the
run drew (215,246 markers in 18 rules that stock blocks break too are not
judged). IR drop: VDD 1.41%, VSS 1.91% (route-1: 2.26% and 2.91%, with
straps every 20 um); with the tile's 0.223% and 0.231% the sum is 1.63% and
2.14% (``make check-ir-sum``, IR SUM PASS). Power 98.31 mW on the
throughput workload at TT. The run took 82 minutes (DRC alone 4,931 s).
``equiv``, ``rtl`` and ``record`` are listed as failed only because their
pending rows had nothing left to hold, and those rows are gone; the
verdict was ``SIGNOFF FAIL sct_top (not signed off): 24 passed; failed:
equiv, rtl, slack, record; open: clocks, electrical``.

Sign-off of final-8
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sct_top.toml -j 6 --record`` on final-8, the top
that the flow built at commit ``1f130a8`` (route-3, then the ECO stage
eco-8 and the final stage; :doc:`top_route`), with ``signoff/pending``
holding final-8's rows from its partial run. It ran beside eco-9 (its
last hour beside eco-9's detailed route, on 15 cores) and took 88
minutes, DRC alone 5,294 s and mutants 3,071 s. It ended::

   figures: bench_pair_cycles=1 synth_cells=31161 die_area_um2=1.8295e+05 core_area_um2=1.8109e+05 cell_area_um2=7205.7 wire_length_um=1.0293e+06 power_mw=98.31 period_ns=1 setup_slack_ns=-0.23236 hold_slack_ns=-0.013858 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF OPEN sct_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check but slack, clocks and electrical passed: lock, design, bench,
coverage, mutants, gatesim (24 of 24), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power (98.31 mW), IR (VDD
1.41%, VSS 1.91%), DRC (no marker on the 376 windows drawn; 217,261
markers in the 18 rules that stock blocks break too, not judged), LVS,
corners, parasitics, sdc, constrained, exceptions, levels and goals. The
open items are the 14 rows of ``signoff/pending``, with the figures of the
partial run (setup -232.4 ps at SS and -67.9 ps at TT, round-sum output
setup -3.1 ps, hold -13.9 ps at FF in both modes, slew at 129 / 76 / 71
pins at SS / TT / FF, port skew 128.1 / 114.3 / 106.4 ps). The figures were
recorded in ``runs/signoff.csv`` (``--record``), in place of final-3's.

Sign-off of final-10
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sct_top.toml -j 10 --record`` on final-10, the top
that the flow builds at commit ``c506193`` (route-3, the ECO stage eco-10
and the final stage; :doc:`top_route`), with ``signoff/pending`` holding
final-10's 13 rows from its partial run. It ran beside the project's
scripts on final-10 (physical report, scan flush, picture, flat run) and
took 51 minutes (DRC 3,036 s, mutants 1,556 s). It ended::

   figures: bench_pair_cycles=1 synth_cells=31161 die_area_um2=1.8295e+05 core_area_um2=1.8109e+05 cell_area_um2=7201.9 wire_length_um=1.0271e+06 power_mw=98.306 period_ns=1 setup_slack_ns=-0.027128 hold_slack_ns=-0.012178 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF OPEN sct_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The same 26 checks pass as on final-8: among them equiv, rtl, gatesim
(24 of 24), crossings, routing, LVS, DRC (no marker on the 376 windows
drawn; 216,767 markers in the 18 rules that stock blocks break too, not
judged), IR (VDD 1.41%, VSS 1.91%; ``make check-ir-sum`` with the tile's
signoff-3: 1.63% and 2.14%, IR SUM PASS), power (98.31 mW) and the SDC
checks. Open, each a row of ``signoff/pending``: setup -19.8 ps at SS (5
endpoints; met at TT), round-sum output setup -27.1 ps (the run's
``setup_slack_ns`` figure), hold -12.2 ps at FF in both modes (42 of the
challenge's inputs), slew 82 / 50 / 47 pins at SS / TT / FF (worst
532 ps), port skew 126.2 / 112.8 / 105.0 ps. Clock slew at TT is met.
The figures were recorded in ``runs/signoff.csv`` (``--record``), in
place of final-8's.

Flat timing of final-3
~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.py`` on final-3's netlist and SPEF with route-2 of
the tile in all 16 instances (the commands of ``make flat-timing``, run by
hand because the ECO stage's scripts changed after final-3 was made)::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  setup viol.  hold viol.
    func      ss    -176.36  -16795.67      6.84      0.00          327           0
    func      ff     108.08       0.00    -17.98   -114.73            0          29
   shift      ss     956.31       0.00   -120.37  -1138.86            0          16
   shift      ff     974.06       0.00   -117.04  -2235.78            0          96

Setup misses only on paths across a tile boundary (-176.4 ps, inside a
tile +55.1 ps); in shift, hold misses inside the tiles (-120.4 ps at SS).
Early clock arrival at SS on clk: the tiles' flip-flops 679.5 ps on
average, the top's 636.8 ps, so the tiles are clocked 42.7 ps after the
top's registers (DR-11 not met; route-1 had 92 ps). Within one tile the
flip-flops spread over 40.3 ps. The top's own flip-flops spread over
198.9 ps, and the 15 lockup latches on ring_clk over 290 ps.

The shift-mode hold misses inside the tiles were traced afterwards from
the same run's reports (``build/flat/shift_*/tile_internal.tsv`` and
``tile_internal_hold.rpt``). In every one of the 16 tiles the worst is the
same path: the status crossing's ``acknowledge`` register, clocked by
ring_clk, into the first stage of its synchroniser on clk
(``u_status_crossing/u_acknowledge_sync/first_stage``), from -22.7 ps
(tile 2) to -117.0 ps (tile 9) at FF and down to -120.4 ps (tile 12) at
SS. The shift SDCs time clk and ring_clk as one synchronous pair (the
tester drives both from one source), so this crossing has a hold check
in shift. In tile 12 at SS, ring_clk reaches the tile's pin at 305.0 ps
and the tile's clk pin at 511.3 ps, and the two trees inside the tile are
alike (270.5 and 266.7 ps from pin to register), so the ring_clk register
launches about 200 ps before the clk register captures. The tile's own
sign-off sees both clocks at its pins at once and passes the path. The
top does not balance the tiles' ring_clk pins against their clk pins: its
tree balances each clock to its own registers' mean (ring_clk 11.4 ps
after clk at cts-6), and the tiles' ring_clk pins hang from a short
ring_clk tree while their clk pins sit behind the delay buffers that match
the top's clk tree. The first stage is no scan cell and takes an
asynchronous input by design, so the miss does not break a scan chain; it
is listed because the tile's sign-off assumes equal clock arrival at its
pins in shift, which the top does not give.

Flat timing of final-10
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on final-10's netlist with route-2 of the tile in all
16 instances (it ran beside the sign-off of final-10). Correction, found
on final-12: this run did not read final-10's SPEF. It was started with
``make -o`` on the final files, so make left the stitched SPEF of the
flat folder as it was (written on 26 December, from an earlier top), and
the script itself reported 331 top drivers without parasitics and 295
with partial ones, each a FAIL line of its own, which this record left
out. The figures below are therefore not final-10's; the flat run of
final-12 (below) re-stitches the SPEF first::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  setup viol.  hold viol.
    func      ss    -135.35  -12308.27     15.05      0.00          283           0
    func      ff     108.08       0.00     -1.55     -1.55            0           1
   shift      ss     956.31       0.00   -120.37  -1138.86            0          16
   shift      ff     974.06       0.00   -117.04  -1249.73            0          40

Against final-3, setup across the tile boundary improves from -176.4 to
-135.4 ps (inside a tile +55.1 ps, as before), and functional hold at FF
from -18.0 to -1.6 ps (one path across a tile boundary). The shift-mode
hold misses inside the tiles are the status crossing's synchroniser, as
traced on final-3 above. Early clock arrival at SS on clk: tiles'
flip-flops 679.5 ps on average, the top's 636.8 ps, 42.8 ps apart
(DR-11 not met); within one tile the flip-flops spread over 40.3 ps.

Sign-off of final-12
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sct_top.toml -j 10 --record`` on final-12, the top
that the flow builds at commit ``b5c0def`` (route-3, eco-10, the second
ECO round eco2-3 and the final stage; :doc:`top_route`), with
``signoff/pending`` holding final-12's eight rows from its partial run.
It ran beside the project's scripts on final-12 and took 37 minutes (DRC
2,240 s, mutants 1,222 s). It ended::

   figures: bench_pair_cycles=1 synth_cells=31161 die_area_um2=1.8295e+05 core_area_um2=1.8109e+05 cell_area_um2=7202.9 wire_length_um=1.0287e+06 power_mw=98.353 period_ns=1 setup_slack_ns=-0.11853 hold_slack_ns=0.001137 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF OPEN sct_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

27 checks pass, one more than on final-10: clocks now passes (port skew
within 50 ps at SS, TT and FF, clock slew met). Hold is met in both modes
at every corner (worst +1.1 ps). Among the others: equiv, rtl, gatesim
(24 of 24), crossings, routing, LVS, DRC (no marker on the 376 windows
drawn; 217,055 markers in the 18 rules that stock blocks break too, not
judged), IR (VDD 1.41%, VSS 1.91%; ``make check-ir-sum`` with the tile's
signoff-3: 1.63% and 2.14%, IR SUM PASS), power (98.35 mW) and the SDC
checks. Open, each a row of ``signoff/pending``: setup -118.5 ps at SS on
one endpoint (``tree/rsum_e0[28]``, behind a net that the second round's
route detoured), round-sum output setup -3.3 ps on one tag bit, and slew
5 / 3 / 3 pins at SS / TT / FF in both modes (worst 874 ps, on the
detoured nets). The figures were recorded in ``runs/signoff.csv``
(``--record``), in place of final-10's.

Flat timing of final-12
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spef_stitch.py`` on final-12's SPEF and the tile's route-2 SPEF
(50,388 top nets, 4,944 joined at 6,432 tile pins, no tile port left
unreached), then ``make flat-timing`` on final-12's netlist; no driver is
left without parasitics::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  setup viol.  hold viol.
    func      ss    -130.51  -10701.91     12.30      0.00          273           0
    func      ff     151.86       0.00     -3.86     -3.86            0           1
   shift      ss     956.46       0.00   -125.02  -1142.45            0          16
   shift      ff     974.13       0.00   -119.46  -1266.97            0          38

FLAT TIMING FAIL. Setup misses on paths across a tile boundary (-130.5
ps), functional hold at FF on one crossing path (-3.9 ps), and in shift
the hold misses inside the tiles that the status crossing's synchroniser
gives (traced on final-3 above). Early clock arrival at SS on clk: the
tiles' flip-flops 680.7 ps on average, the top's 635.8 ps, 44.9 ps apart
(DR-11 not met); within one tile the flip-flops spread over 40.3 ps.

Sign-off of final-13 on the views as they were written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sct_top.toml -j 10 --record`` on final-13 (the
third ECO round eco3-1 on final-12's top, commit ``26204bf``;
:doc:`top_route`), with ``signoff/pending`` removed, since its partial run
had failed only on rows under which nothing failed. It took 31 minutes
(DRC 1,868 s, mutants 1,075 s) and ended::

   figures: bench_pair_cycles=1 synth_cells=31161 die_area_um2=1.8295e+05 core_area_um2=1.8109e+05 cell_area_um2=7202.2 wire_length_um=1.0278e+06 power_mw=98.353 period_ns=1 setup_slack_ns=0.010933 hold_slack_ns=0.00114 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF PASS sct_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop 1.41% / 1.91% (VDD / VSS), power 98.35 mW, DRC clean on the 376
windows drawn (217,007 markers in the 18 rules that stock blocks break
too, not judged). This pass does not stand: it timed the tiles by views
that had no wires, as the next section shows, and its figures in
``runs/signoff.csv`` were replaced by the run after it.

The tile views had no wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run of final-13 (below) read setup -129.8 ps across the tile
boundary where the top's sign-off read +10.9 ps. On its worst path,
``g_tile[15].tile/u_datapath/ps_e0[3]`` to ``tree/level_e0[244]``, the
tile took 464 ps from its clock pin to its output ``ps_e0[3]`` in the flat
run and 375 ps in the SS view at the same load. A session of the view
script with a report added showed why: after ``extract_parasitics`` the
timer had no parasitics (``report_parasitic_annotation``: 33,708
unannotated drivers; the flip-flop's output net read 0.87 to 1.14 fF of
pin capacitance and no wire, against 5.85 fF of net in the tile's SPEF).
OpenRCX keeps what it extracts in the database; the timer reads it only
from a SPEF, as the flow's own final report does (write, then read). So
every view of both levels until then was written with wires of zero: the
tile's clock-to-output arcs came out 41 to 93 ps short at SS (at 23 fF,
on the 79 output arcs compared; ``scan_out[5]`` least, ``ps_e0[3]``
most), its clock insertion to that flip-flop about 240 ps against about
288 ps in the flat run, and ``scripts/view_pins.py`` had added the input nets' wire to
pins that lacked it. The top's tree was balanced to that insertion
(DR-11: the tiles' flip-flops 44 ps after the top's registers in every
flat run), and its placement, repair and ECO rounds closed the paths out
of the tiles on arcs that were too short.

``flow/sct_tile/views.tcl`` now reads the level's SPEF from its final
stage and stops on any driver with loads left unannotated (the tree's
dummy loads, which drive nothing, are counted apart: 334 in the tile, 568
at the top); a SPEF with every second net left out stops it (FLW-0991,
16,687 drivers). With the wires read, ``write_timing_model`` gives each
input pin its net's capacitance, wire included (``ld_data[133]``: 4.115 fF,
where the view without wires gave 0.507 fF and ``view_pins.py`` added
3.609 fF), so ``view_pins.py`` no longer adds it: it checks that each
input pin carries at least its net's SPEF capacitance and adds the slew
limit. On the view without wires it stops (300 of 323 input pins short).
The tile's views were written again from the same routed tile (route-2,
one session a corner, 1.4 minutes in all); its LEF is unchanged.

A partial sign-off run of final-13 on the corrected views (``--only
slack,clocks,electrical``, 12 cores, not a sign-off)::

   setup SS               -95.8 ps, 180 of 16,611 endpoints, TNS -6.423 ns
                          (g_tile[15].tile/ps_e0[3] to tree/level_e0[244])
   hold, both modes       +1.1 ps at FF
   slew SS                9 pins over (worst g_tile[3].tile/scan_in[2], 366.3 ps)
   slew TT, FF            met
   clocks                 pass

Every setup miss is a path from a tile's partial-sum output into the adder
tree's first registers (``tree/level_e0``, ``tree/level_e2``), from 14 of
the 16 tiles; the slew pins are scan nets between tiles and two adder
inputs. (A first attempt, with the wire counted twice at the tile's input
pins, read 33 slew pins at SS.) Two repairs short of a new tree were tried
on the database without routing and left:

- eco3's threshold-voltage swaps on the corrected views (its plan mode,
  2 threads): 572 swaps took setup from -96.5 to -72.9 ps, with 10 slew
  pins still over;
- the register tree's root made about 50 ps later by two BUFx8 delay
  cells ahead of ``delaybuf_20_clk``, on set loads: setup misses fell from
  180 to 76, and hold at FF went from +1.1 to -16.2 ps on 189 endpoints in
  func and to -18.1 ps on 35 in shift, between the two top trees.

Neither was taken further. The committed flow rebuilds the top from its
tree on the corrected views, since the tree stage depends on them.

Sign-off of final-13
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sct_top.toml -j 10 --record`` on final-13 again, on
the tile views written with wires (commit ``a2fd499``), with
``signoff/pending`` holding the three rows of the partial run above. It
ran beside the rebuild's tree and took 35 minutes (DRC 2,110 s, mutants
1,125 s)::

   figures: bench_pair_cycles=1 synth_cells=31161 die_area_um2=1.8295e+05 core_area_um2=1.8109e+05 cell_area_um2=7202.2 wire_length_um=1.0278e+06 power_mw=98.353 period_ns=1 setup_slack_ns=-0.09584 hold_slack_ns=0.00114 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF OPEN sct_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Open, as the pending rows have them: setup -95.8 ps at SS on 180
endpoints (TNS -6.423 ns), and slew at 9 pins at SS in both modes. Hold
(+1.1 ps) and clocks pass; so do equiv, rtl, gatesim (24 of 24),
crossings, routing, LVS, DRC (no marker on the 376 windows drawn), IR
(VDD 1.41%, VSS 1.91%; ``make check-ir-sum`` with the tile's signoff-3:
1.63% and 2.14%, IR SUM PASS) and power (98.35 mW). The figures in
``runs/signoff.csv`` are this run's.

Flat timing of final-13
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on final-13 (the flat run does not read the views):
``scripts/spef_stitch.py`` joined 4,944 top nets at 6,432 tile pins (50,385
top nets, no tile port left unreached)::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  setup viol.  hold viol.
    func      ss    -129.80  -10329.95     12.30      0.00          271           0
    func      ff     152.06       0.00     -2.05     -2.05            0           1
   shift      ss     956.46       0.00   -122.77  -1127.55            0          16
   shift      ff     974.13       0.00   -117.57  -1258.57            0          39

FLAT TIMING FAIL, as on final-12: setup misses on paths from the tiles
into the adder tree (231 of them across the boundary), one functional
hold miss at FF on a crossing path (-2.1 ps), and in shift the hold misses
inside the tiles that the status crossing's synchroniser gives. Early
clock arrival at SS on clk: the tiles' flip-flops 679.6 ps on average, the
top's 635.2 ps, 44.3 ps apart (DR-11 not met); within one tile the
flip-flops spread over 40.3 ps.

Sign-off of final-14
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sct_top.toml -j 9 --record`` on final-14 (the
fourth ECO round, eco4-5, on final-13; :doc:`top_route`), with
``signoff/pending`` holding the setup row of the partial run (the two
slew rows taken out). It ran beside a flat run and a trial route, and
took 54 minutes (DRC 3,217 s, mutants 1,488 s)::

   figures: bench_pair_cycles=1 synth_cells=31161 die_area_um2=1.8295e+05 core_area_um2=1.8109e+05 cell_area_um2=7256.7 wire_length_um=1.0288e+06 power_mw=98.368 period_ns=1 setup_slack_ns=-0.063162 hold_slack_ns=0.005038 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF OPEN sct_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Open, as its pending row has it: setup -63.2 ps at SS on 82 endpoints
(TNS -2.118 ns), every one from a tile's partial-sum output into the
adder tree's first registers. Setup at TT (+82.5 ps on the ports, +135.4
ps inside) and FF passes. Electrical now passes (no pin over the slew
limit at any corner), and so do hold (+5.0 ps at FF, both modes),
clocks (port skew within 50 ps at every corner, clock slew at TT 47.1 ps),
equiv, rtl, gatesim (24 of 24), crossings, routing, LVS, DRC (no marker
on the 376 windows drawn), IR (VDD 1.41%, VSS 1.91%; ``make
check-ir-sum`` with the tile's signoff-3: 1.63% and 2.14%, IR SUM PASS)
and power (98.37 mW). The figures in ``runs/signoff.csv`` are this
run's.

Flat timing of final-14
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on final-14, beside its sign-off run:
``scripts/spef_stitch.py`` joined 4,967 top nets at 6,432 tile pins (50,709
top nets, no tile port left unreached)::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  setup viol.  hold viol.
    func      ss     -69.33   -3201.48     11.88      0.00          142           0
    func      ff     151.33       0.00     -0.69     -0.69            0           1
   shift      ss     956.46       0.00   -121.20  -1119.26            0          16
   shift      ff     974.13       0.00   -116.32  -1256.61            0          40

FLAT TIMING FAIL, as on final-13: setup misses on paths from the tiles
into the adder tree (-69.3 ps across the boundary, where final-13 had
-129.8 ps on 271 endpoints; inside a tile +55.1 ps), one functional hold
miss at FF on a crossing path (-0.7 ps), and in shift the hold misses
inside the tiles that the status crossing's synchroniser gives. Early
clock arrival at SS on clk: the tiles' flip-flops 679.2 ps on average, the
top's 635.3 ps, 43.9 ps apart (DR-11 not met); within one tile the
flip-flops spread over 40.3 ps. ``make scan-final-top`` on final-14:
SCAN PASS, 12 of 12 chains shift.

Sign-off of final-19
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sct_top.toml -j 9 --record`` on final-19 (the
ninth ECO round, eco9-1, after the fifth to eighth; :doc:`top_route`),
with ``signoff/pending`` holding the setup row of the partial run. It ran
beside the flat run, the scan flush, the hand-off views and a CI dry run,
and took 54 minutes (DRC 3,203 s, mutants 1,788 s)::

   figures: bench_pair_cycles=1 synth_cells=31161 die_area_um2=1.8295e+05 core_area_um2=1.8109e+05 cell_area_um2=7270.2 wire_length_um=1.0294e+06 power_mw=98.372 period_ns=1 setup_slack_ns=-0.003009 hold_slack_ns=0.005038 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF OPEN sct_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Open, as its pending row has it: setup -3.0 ps at SS on 1 of 16,611
endpoints (``g_tile[4].tile/ps_e2[20]`` to ``tree/level_e2[87]``).
Electrical passes at every corner (no pin over the slew limit), and so do
hold (+5.0 ps at FF, both modes), clocks, equiv, rtl, gatesim (24 of 24),
crossings, routing, LVS, DRC (no marker on the windows drawn), IR (VDD
1.41%, VSS 1.91%; ``make check-ir-sum`` with the tile's signoff-3: 1.63%
and 2.14%, IR SUM PASS) and power (98.37 mW). The figures in
``runs/signoff.csv`` are this run's.

Flat timing of final-19
~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on final-19 (the ninth ECO round), beside its
sign-off run: ``scripts/spef_stitch.py`` joined 4,970 top nets at 6,432
tile pins (50,747 top nets, no tile port left unreached)::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  setup viol.  hold viol.
    func      ss     -33.97    -515.40     13.44      0.00           42           0
    func      ff     152.60       0.00      4.57      0.00            0           0
   shift      ss     956.50       0.00   -124.73  -1096.01            0          16
   shift      ff     974.15       0.00   -119.82  -1286.98            0          44

FLAT TIMING FAIL. Across the tile boundaries setup now reads -9.7 ps on
two endpoints, both from ``g_tile[4].tile/ps_e2[20]`` (into
``tree/level_e2[87]`` and ``[91]``; final-14: -69.3 ps on 142). The worst
functional setup paths are now the top's input ports (``lko_ready`` into
the link output's clock gate at -34.0 ps, ``chl_data`` into the
challenge's port registers at -20.3 ps), which the hierarchical sign-off
passes: the SDC places each port budget at the mean clock arrival of the
registers (``at_mean_arrival``), and in the flat run that mean takes in
the tiles' 55,392 flip-flops, which the tree clocks about 45 ps after the
top's, so every input budget starts that much later (the input external
delay of ``lko_ready`` begins at 767.3 ps). Functional hold at FF is met
(+4.6 ps): the reset path into tile 10 that read -0.7 ps on final-14 now
has the sixth round's hold buffer. In shift the hold misses inside the
tiles stand as before (-124.7 ps at SS, 16 endpoints; -119.8 ps at FF,
44). Early clock arrival at SS on clk: the tiles' flip-flops 680.5 ps on
average, the top's 635.5 ps, 45.0 ps apart (DR-11 not met); within one
tile the flip-flops spread over 40.3 ps. ``make scan-final-top`` on
final-19: SCAN PASS, 12 of 12 chains shift. ``make physical-top``:
keep-out empty, 2.88% of the cells SLVT (3.42% of the area), 49,470
logic cells on 7,270.2 um2.

A shift-mode exception for the crossing registers, tried and withdrawn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run's shift misses (-121.2 ps at SS on final-14) are all paths
from a tile's ``ring_clk`` register into a ``clk`` register of the same
tile: the first stage of the status crossing's acknowledge synchroniser
and, once those are set aside, the handshake's destination data
registers (``u_status_crossing/dst_data``, -7.7 ps at FF). Inside the tile
both clock trees take about 270 ps; the top delivers ``ring_clk`` to the
tiles' pins about 200 ps before ``clk`` (306 against 513 ps at SS for tile
12), where the tile's own sign-off has both at once. The shift SDCs time
the two clocks as one pair, for the lockup latches.

A trial added to ``constraints/sct_top.shift.sdc`` a hold false path
from each clock, through the D inputs of the crossing registers (every
``*first_stage*`` and ``*_crossing/dst_data*`` flip-flop), to the other
clock, with the reason that these registers take the other clock's data
at any time by design, or data that the handshake holds, and that none of
them feeds a chain through D in shift. On final-15 the flat run in shift
then read hold +11.9 ps at SS and -0.5 ps at FF, the one miss left being
the reset path into tile 10, which the sixth ECO round's hold buffers
then took away, and inside the tiles +36.3 and
+12.4 ps. The first form of the trial, through the D input of every
flip-flop of the design, made the flat run's sessions run for over half
an hour without an answer and was stopped.

``signoff run --early`` on the top's synthesised netlist then failed its
exceptions check: "2 of 12 exceptions match no path in any mode", for
both new lines (its audit lists each as covering no endpoint). The
paths that the exception was for lie inside the tiles, which the top's
sign-off times through their views; why the check finds no path at the
top's own crossing registers was not looked into further. The exception
was withdrawn before anything landed; the shift misses inside the tiles
stay listed as before, and the flat run keeps reporting them.

final-20 (eco10-1), whole sign-off run
--------------------------------------

``signoff run signoff/sct_top.toml -j 9 --record`` on final-20, with
the pending row of final-19 still in place: 28 checks pass (setup
+10.0 ps at SS, hold +5.0 ps, electrical, clocks, equiv, gatesim, LVS,
routing, DRC, IR, power 98.38 mW among them); the verdict is
``SIGNOFF FAIL``, on one item of the slack check only::

   fail pending/setup/func/SS: nothing fails under the pending row sct_top:slack:setup/func/SS: remove the row

The row was removed (no ``signoff/pending`` is left) and the slack check
alone run again on final-20 (``--only slack --out`` a folder of its own):
1 passed, setup_slack_ns 0.010001, hold_slack_ns 0.005038, ``SIGNOFF
PARTIAL``. The whole run without the row has not been made yet.

final-20, whole sign-off run without the pending row
----------------------------------------------------

``signoff run signoff/sct_top.toml -j 9 --record`` on final-20 again, with
no ``signoff/pending`` (54 minutes, beside the hand-off views, the flat
run, the scan flush and the physical report of final-20, and a clean
checkout's synthesis)::

   PASS  slack        42 of 42 items passed, 123 s
   PASS  drc          3 of 3 items passed, 3204 s
   figures: ... power_mw=98.379 period_ns=1 setup_slack_ns=0.010001 hold_slack_ns=0.005038 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF PASS sct_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` equal those of the first run
on final-20. This is the top's first ``SIGNOFF PASS``. The DRC deck ran on
376 of the die's 1,880 windows, as signoff draws them.

Project scripts on final-20: ``make top-views handoff`` wrote the top's
Liberty at SS, TT and FF (one session a corner) and the hand-off folders
of both levels; ``make scan-final-top``: SCAN PASS, 12 of 12 chains
(7 x 7,024, 6,944, 4 x 1,404); ``make physical-top``: keep-out empty,
49,474 logic cells on 7,270.5 um2, 2.88% SLVT (3.42% of the area).
``make flat-timing`` (before the tile's shift exceptions below): setup
-33.94 ps at SS on 40 input-port endpoints (the DR-11 budget offset),
+0.67 ps across tile boundaries (final-19: -9.7 ps), functional hold
+4.57 ps at FF, and the shift-mode hold misses inside the tiles as before
(-124.73 ps at SS, -119.82 ps at FF).

final-21 (eco11-1), whole sign-off run
--------------------------------------

final-21 is the final stage on eco11.odb: final-20 without the two clock
buffers that drove nothing. ``signoff run signoff/sct_top.toml -j 9
--record`` (about 54 minutes, beside the views, flat, scan and physical
runs below, a CI dry run and a clean clone's tile build)::

   PASS  slack        42 of 42 items passed, 389 s
   PASS  ir           2 of 2 items passed, 865 s
   PASS  drc          3 of 3 items passed, 3134 s
   figures: ... cell_area_um2=7270.3 wire_length_um=1.0293e+06 power_mw=98.379 period_ns=1 setup_slack_ns=0.010001 hold_slack_ns=0.005038 timed_endpoints=33940 exceptions=10 excepted_endpoints=282 max_delays_ns=1
   SIGNOFF PASS sct_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make check-ir-sum`` on signoff-4 of the tile and this run: 0.223 +
1.409 = 1.633% on VDD, 0.231 + 1.909 = 2.141% on VSS, IR SUM PASS.

Project scripts on final-21: ``make top-views handoff`` (the top's
Liberty at SS, TT and FF, one session a corner, and both levels' hand-off
folders); ``make scan-final-top``: SCAN PASS, 12 of 12 chains;
``make physical-top``: keep-out empty, 49,472 logic cells on
7,270.3 um2, 2.88% SLVT (3.43% of the area); ``make top-picture``
(``doc/pictures/sct_top_routed.png``); ``make flat-timing-selftest``:
every bad input caught, the new case among them::

   flat-timing-selftest: tile_exception_no_pin fails as it must (no_such_register*/D matches no pin)

``make flat-timing``, with the tile SDC's pin exceptions applied to each
tile instance (2 in shift, 0 in func, where the tile SDC's exceptions name
clocks or a tile port, which the log lists as not applied)::

    mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  endpoints  setup viol.  hold viol.  tile exc.
    func      ss     -33.93    -502.99     13.44      0.00     164548           40           0          0
    func      ff     152.60       0.00      4.57      0.00     164548            0           0          0
   shift      ss     956.50       0.00     13.44      0.00     164548            0           0          2
   shift      ff     974.15       0.00      4.57      0.00     164548            0           0          2

Inside the tiles hold is +24.5 / +6.1 ps (func, SS / FF) and +36.3 /
+12.4 ps (shift); across tile boundaries setup +0.67 ps at SS. The one
item that fails the flat run is setup -33.9 ps at SS on 40 input-port
endpoints (``lko_ready`` into the link output's clock gate), whose budgets
the SDC places at the mean clock arrival of all registers, 45.0 ps later
than the top's own because of DR-11 (tile flip-flops' early arrivals at SS
680.5 ps on average, the top's 635.5 ps). The hierarchical sign-off passes
these paths.

The SRAMs' share: the sign-off's power and IR analysis count each of the
four SRAM slices at the 2.85 mW that its Liberty view gives on the
workload plus the 4 mW of the locked limits (``macro_mw`` in
``signoff/sct_top.limits.toml``), about 6.85 mW each (27.4 mW of the
98.38 mW; the 16 tiles count 56.0 mW, 3.501 mW each from the tile's own
run). A third whole run of final-21 was made with the same 4 mW set once
more in ``signoff/sct_top.toml``, before it was seen that the limits
already set it: its figures and verdict were the same (``SIGNOFF PASS``,
29 checks), and the key was taken out again.
