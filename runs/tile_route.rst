Tile routing and sign-off
=========================

Route 1 took the tile from the tree of run 10 (see :doc:`tile_clock_tree`)
through global and detailed routing to the final database and GDS
(``make tile-final``), on 6 threads. Global routing on M2 to M6 ended with
no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              155700         62598           40.20%             0 /  0 /  0
   M3              223975        116714           52.11%             0 /  0 /  0
   M4              171545         35689           20.80%             0 /  0 /  0
   M5              165314         28253           17.09%             0 /  0 /  0
   M6              105380          7264            6.89%             0 /  0 /  0

Repair on global-route parasitics left +10.8 ps of setup at SS and +4.9 ps
of hold at FF in the functional mode. Detailed routing took 62 minutes, most
of it in the first three passes (7,322, 1,349 and 1,003 markers, mainly
end-of-line keep-out on M2), and then closed to 0 in four more.

The whole sign-off of the tile then ran in 10 minutes
(``signoff run signoff/sct_tile.toml -j 4``). DRC, LVS, routing, grid, IR
(0.18%), power (3.5 mW), clocks, equivalence and gate simulation passed.
These items failed:

- slack: ``hold/func/SS`` -1.3 ps, scan_in[0] to the first flop of chain 0.
- electrical: 107 pins over the 320 ps slew limit at SS, all on three
  nets of the ``scan_en`` distribution built at placement (BUFx5 and BUFx10
  driving 44 to 78 SE pins, 50 to 97 fF).
- electrical: ``port_buffers``, scan_in[0] meets logic with no buffer.
- structure: the lockup latch of chain 7 has no ``[[allow]]`` entry.
- crossings: the tile's five crossing groups have no ``[[crossing]]`` entry.
- record: no row in ``runs/signoff.csv`` yet.

The first three come from two causes. Scan stitching joins every scan_in
port straight to the first flop of its chain, and hold repair happened to
put a buffer on seven of them. Chain 0's first flop sits 100 um from its
pin, so the port drove 18.8 fF of wire with a 135 ps slew, and at SS the
capture clock was 38 ps later than the input reference. The slew of the
``scan_en`` nets was under the limit on the global-route estimate and 9% over
it after extraction. For route 2 the pre-tree step buffers every input port
that still meets logic, and repair after global route aims 20% below the
slew limit (``SLEW_MARGIN = 20``). The last three are entries of the
configuration and the landing record, not the layout.

A repair stage on extracted parasitics (``eco.tcl``) now sits between the
detailed route and the final report. It passes a clean tile through
unchanged. Its first version routed only the nets it had touched, on top of
the old wires, and the router started with half a million markers, so it
now routes the whole tile again when it repairs anything.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - hold SS (ps)
     - skew SS / FF (ps)
     - slew violations
   * - tree (run 10)
     - +4.7
     - +6.3
     - +27.8
     - 24.9 / 13.7
     - 0
   * - global route
     - +10.8
     - +4.9
     - +12.4
     - 46.9 / 32.4
     - 0
   * - final, own report
     - +10.5
     - +4.7
     - -1.4
     - 36.5 / 25.1
     - 107
   * - final, sign-off
     - +10.7
     - +4.9
     - -1.3
     - 49.9 (all registers)
     - 107 pins

Skew grew from the tree to global route, where a few gated branches ended
far from the others: entry 11 of table A at 318 ps against a spread of 275
to 300 ps for the rest. The branch trim works on placement estimates, and
routing detours move a branch by 20 to 40 ps. The tile's skew target of
30 ps is not met at this stage. Sign-off's own clock check (port registers
within 30 ps of the mean) passes with 12.6 ps.

Route 2
-------

Route 2 reran the tree, global route and detailed route with both fixes.
The pre-tree step put a BUFx2 at all eight scan_in ports, and repair after
global route buffered 19 nets that were within 20% of the slew limit. Global
routing again ended with no overflow (189,139 um, M3 at 52%), and the detailed
route went from 7,435 markers to 0 in five passes (54 minutes). The
repair stage found nothing to do::

   [INFO FLW-0980] ECO input: setup 17.5 ps, hold 5.1 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0981] ECO: nothing to repair

The whole sign-off then passed every check of the layout, timing and decks.
What failed is configuration: the lockup latch's ``[[allow]]`` entry, the
``[[crossing]]`` entries of the tile's five crossing groups, and the record
row that the landing run writes. With drafted entries for the first two in a
scratch copy of the configuration, ``structure`` and ``crossings`` passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route 1
     - route 2
   * - setup, func SS (ps)
     - +10.7
     - +17.5
   * - hold, func SS / TT / FF (ps)
     - -1.3 / +5.7 / +4.9
     - +11.3 / +10.9 / +5.1
   * - hold, shift FF (ps)
     - +4.7
     - +3.7
   * - pins over the slew limit
     - 107
     - 0
   * - ports without a buffer
     - 1
     - 0
   * - clock skew, all registers (ps)
     - 49.9
     - 51.3
   * - port register skew (ps)
     - 12.6
     - 12.5
   * - cells, cell area (um2)
     - 33,314, 4,043
     - 33,385, 4,053
   * - utilisation
     - 65.8%
     - 65.9%
   * - wire length (um), vias
     - 142,793, 285,992
     - 143,245, 286,392
   * - DRC markers judged / stock
     - 0 / 19,305
     - 0 / 19,372
   * - power (mW), IR drop
     - 3.50, 0.18%
     - 3.50, 0.19%

Our own report on the final database gives 42.7 ps of flip-flop skew at SS
and 30.7 ps at FF, so the 30 ps target of the tile is still missed. Of the
3,463 flops on ``clk``, 3,420 arrive within 255 to 285 ps at SS. The other 43
belong to entries 8 and 25 of table A, whose leaves end at 285 to 297 ps
once routed, and which were already the late ones at global route. The
branch trim works on placement estimates and can only add delay, so it
cannot pull such a leaf back.

Not run here: the flat timing of the tile inside the top, and the scan
shift simulation on the routed netlist.

The tile's outline from a clean checkout
----------------------------------------

A clean clone of main (``make signoff``, outside CI) built the tile to its
views and then stopped in the top's floorplan::

   [ERROR FLW-0960] Channel of 12.24 um between tiles; the die width needs adjusting

The new tile's views are 80.553 um square; route-2, which the top's
floorplan (11.9 um channels in a 463.975 um die) was drawn for, is
80.894 um. The tile's configuration sized the core by a utilisation of
58%, and today's synthesised netlist has less cell area than the one that
route-2 was placed from, so the same 58% gives a smaller tile. The build
folder's own floorplan, made again since route-2, is 80.553 um as well.

The tile's outline is now fixed in ``flow/sct_tile/config.mk``
(``DIE_AREA`` 80.894 um square and ``CORE_AREA`` on route-2's core,
1.026 to 79.866 um by 1.08 to 79.65 um), and ``scripts/check_floorplan.tcl``
judges a fixed outline by its starting utilisation alone. The clean
clone's new floorplan has route-2's die and core exactly; its tile was
built again to its views (80.894 um), and the top's floorplan and placement
then passed in the clone, which was in the top's clock-tree stage when
this was written. The signed-off layout (route-2) is not touched by this.

The rebuilt tile's sign-off (clean-1)
-------------------------------------

A whole ``signoff run`` of the clean clone's rebuilt tile (commit
``f131c3c``, 3 cores, its own out folder, not recorded) ended::

   SIGNOFF FAIL sct_tile (not signed off): 25 passed; failed: crossings, electrical

Timing met (setup +14.5 ps at SS, hold +9.0 ps at FF), as did DRC, LVS,
routing, equivalence, the IR drop (0.19%) and the bench; power 3.57 mW.
The two failures:

- electrical: 776 pins over the 320 ps slew limit at every corner, the
  worst 1.27 ns at ``u_regfile/u_read_a1/_3105_/A1``. Today's synthesised
  netlist puts a tie cell in front of one inverter in each of the four
  read multiplexers, and that inverter drives the multiplexer's select,
  193 loads. The net is constant, so neither repair stage buffers it, and
  the tie split before the tree (``pre_clock.tcl``) saw only the tie's
  own one-load net. route-2's netlist did not have that shape.
  ``pre_clock.tcl`` now replaces every inverter or buffer that a tie cell
  alone drives by a tie of its output's value, before the split (commit
  ``7ef238b``). Run on the clean clone's placed tile, it replaced the
  four inverters and one more (a one-load constant in the status
  crossing), and the tile then had 0 slew violations on placement
  parasitics. That tile has not been built through the tree and routes
  yet.
- crossings: the rebuild's placement ends scan chain 7 on
  ``u_ring.ring_out_data[3]``, and the configuration's entry for the
  chain's end named route-2's ``ring_out_data[5]``. The entry now names
  any ``u_ring`` flip-flop into ``scan_out[7]`` (``--only crossings``
  passes with it on both the rebuilt tile and route-2).

The clean clone's ``make signoff`` was stopped in the top's sixth ECO
round and started again on ``7ef238b``: the tile is built again from its
tree, and the top from its floorplan on the new views.
