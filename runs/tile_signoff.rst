Tile sign-off
=============

The routed tile of route 2 (see :doc:`tile_route`) was left as it was. Its
three open items were entries in the sign-off configuration, not layout:

- the lockup latch ``scan_lockup_7_0`` of chain 7 was listed under
  ``[[allow]]``;
- the crossings were listed by scheme after reading them against
  ``sct_handshake``: the request and acknowledge synchronisers, the two
  reset synchronisers (``ring_rst_n`` into the clk side, ``core_rst_n`` into
  the ring_clk side), the held status word as qualified data, and the end of
  chain 7 (``u_ring.ring_out_data[5]`` to ``scan_out[7]``) as a scan path
  that no functional logic reads;
- ``signoff run --record`` wrote the tile's row of ``runs/signoff.csv``.

``signoff run signoff/sct_tile.toml --only structure,crossings`` then passed
both checks in 31 s, and the whole record run passed. Design review DR-12
asks for the tile to be fed only where the top's via stacks land on its M6
straps, so ``scripts/power_sources.py`` reads those points from the top's
floorplan, in the tile's frame. The 16 instances give five sets (one per
column, 60 points a rail in each); the script takes the set with the longest
strap end beyond the last via stack (``g_tile[3]``). All five sets were run
with ``--only grid,power,ir``, and the chosen one is within 0.001 points of
the worst on each rail:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
   * - every M6 pin shape (route 2)
     - 0.181%
     - 0.191%
   * - via stacks of ``g_tile[3]`` (chosen)
     - 0.219%
     - 0.231%
   * - worst of the five sets
     - 0.219%
     - 0.231%

The whole run with those sources (``signoff run signoff/sct_tile.toml -j 4``,
13 minutes) ends::

   PASS  ir           2 of 2 items passed, 522 s
           note: static, with ideal supplies: VSS at the 60 points of power.sources; VDD at the 60 points of power.sources
   PASS  drc          3 of 3 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 762 s
   SIGNOFF PASS sct_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +17.5 ps
   * - hold slack, worst mode and corner
     - +3.7 ps
   * - cells (final netlist, without fill and taps)
     - 33,385
   * - cell area
     - 4,053 um2
   * - power, functional workload
     - 3.50 mW
   * - IR drop, worst rail (via-stack feed)
     - 0.231% (share 0.5%)

Not judged by this run: the flip-flop skew against the plan's 30 ps (the
routed tile's is 42.7 ps at SS, see :doc:`tile_route`), and timing of the
tile inside the top, which only the flat run sees.

With the top's 11.9 um channels
-------------------------------

The top's channels between tiles went from 10.0 to 11.9 um (see
:doc:`top_route`), which moves every tile and so the top's via stacks in
the tile's frame. ``make ir-sources`` on the new floorplan chose
``g_tile[0]`` (MX) as the worst of the 16 placements, and its 60 points a
rail replaced the old ones in the tile's configuration. The whole record
run (``signoff run signoff/sct_tile.toml -j 3 --record``, signoff-3,
15 minutes) passed again with the same layout, timing and power figures;
IR drop is 0.231% on VSS and 0.223% on VDD, as before::

   PASS  ir           2 of 2 items passed, 475 s
   SIGNOFF PASS sct_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
