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

Shift-mode exceptions on the status crossing (signoff-4)
--------------------------------------------------------

The flat run of the top (``make flat-timing``) read hold misses in shift
inside every tile (-124.7 ps at SS on final-19 and final-20): D-pin paths
from a ``ring_clk`` register into a ``clk`` register of the status
crossing, chiefly the acknowledge synchroniser's first stage. The top
brings ``ring_clk`` to the tile pins about 200 ps before ``clk``, where the
tile's own run has both at once. In shift those D inputs take nothing
that matters: the four synchronisers' first stages are plain flip-flops
(DFFHQNx1) on no chain, whose values no chain and no clock gate reads
while ``scan_en`` is 1 (the resets they feed are synchronous, and the
clock gates are open), and the destination data registers
(``dst_data``) are scan flip-flops, which take SI while ``scan_en`` is 1.
``constraints/sct_tile.shift.sdc`` now has two hold false paths: from
``ring_clk`` to the D inputs of the acknowledge and destination-reset
synchronisers' first stages, and from ``clk`` to the D inputs of the
request and source-reset synchronisers' first stages and of ``dst_data``.
The chains' own crossings, through the lockup latch into SI, keep their
checks. The flat run applies the tile SDC's pin exceptions to each tile
instance (``runs/top_signoff.rst``).

A probe session (OpenSTA on the routed tile's netlist, not a project
check) followed every output of the four first stages forward, through
combinational cells and through plain flip-flops from D to their outputs.
The cone ends on 40 D inputs of scan flip-flops and on nothing else: no
SI, no scan enable, no clock gate, no clock pin and no port; it passes 6
plain flip-flops (DFFHQNx1) on the way, through their D inputs. This
supports the argument above for the netlist as routed; it is not a formal
proof.

``signoff run signoff/sct_tile.toml --early`` passed its exceptions check
(9 exceptions, 74 excepted endpoints; 7 and 51 before). The whole record
run on the unchanged layout of route-2 (``signoff run
signoff/sct_tile.toml -j 6 --record``, signoff-4, about 15 minutes)::

   PASS  slack        30 of 30 items passed, 108 s
   figures: ... setup_slack_ns=0.017532 hold_slack_ns=0.005109 timed_endpoints=14346 exceptions=9 excepted_endpoints=74 ...
   SIGNOFF PASS sct_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup (+17.5 ps) and power (3.50 mW) are as before. The worst hold moved
from +3.7 ps (signoff-3) to +5.1 ps: the layout and all other constraints
are unchanged, so the +3.7 ps path was one of the D-pin paths that the
exceptions now take out (inferred; signoff-3's path reports are no longer
on disk). signoff's own synthesis count is 25,892 cells (signoff-3:
26,789).
