Markdorf-SCT integration notes
==============================

The block is placed on the chip as one hard macro, ``sct_top``, about
415 x 355 um (plan), which contains 16 instances of the hardened tile
``sct_tile`` and four ``fakeram_256x64`` SRAMs. A chip carries four blocks.
Each block has its own link to a die-to-die adapter, its own challenge and
round-sum ports to the cluster controller, and its own ring. The ports and
their behaviour are specified in Markdorf-SCT interface. Figures marked
(plan) have not been measured yet, and they are replaced by the sign-off
figures as the runs complete.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - ``sct_top`` with the tile merged in, and ``sct_tile`` on its own
   * - LEF
     - abstracts of ``sct_top`` and ``sct_tile``, with routing obstructions
       on M1 to M7 for the top and M1 to M6 for the tile
   * - Liberty
     - ``sct_top`` at SS, TT and FF, each with the clock insertion delay of
       ``clk`` and ``ring_clk`` to the block's registers; ``sct_tile`` at
       SS, TT and FF, whose input pins carry the capacitance of their routed
       net inside the tile as well as their first gate, and a 320 ps slew
       limit (``scripts/view_pins.py``). Every view is written with the
       level's routed wires read from its SPEF (``flow/sct_tile/views.tcl``
       stops on a driver left without them); views written before that
       had wires of zero, and the tile's clock-to-output arcs were 41 to
       93 ps short at SS. Their setup and hold figures are scalars taken
       at a sharp edge, so a driver should keep the slew at a tile pin
       well below the limit.
   * - netlists
     - scan-inserted netlists of ``sct_top`` and ``sct_tile``
   * - SPEF
     - both levels, one extraction each, which serves every corner because
       the kit's extraction rules have a single RC corner
   * - SDC
     - ``func`` and ``shift`` for each level, as used for sign-off
   * - reports
     - final threshold-voltage mix of each level (``sct_tile_vt_mix.txt``,
       ``sct_top_vt_mix.txt``, from the physical report of the level's final
       database), and the block's challenge and round-sum latencies
       (``sct_top_latency.txt``, from ``scripts/latency_report.sh``, which
       names the commit and bench runs that measured them)

``make handoff`` collects exactly these views under ``build/handoff/``, one
folder a level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both
SDC files of each level, each level's Vt mix, and the latency report with the
top. Timing and static IR drop are reported by the sign-off runs, not
collected here. The corners are SS (0.63 V, 100 C), TT and FF. Timing is signed off at SS and
FF with a 5% OCV derate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - relation
   * - ``clk``
     - 1.0 ns
     - core clock
   * - ``ring_clk``
     - 4.0 ns
     - asynchronous to ``clk``

In ``shift`` both clocks run at 10 ns with ``scan_en`` high. In ``func``
``scan_en`` must stay low. The chip must treat ``clk`` and ``ring_clk`` as
unrelated, because every crossing between them is synchronised inside the
block.

The port budgets below count from the mean clock arrival at the block's own
registers, not from its clock pins. The block's insertion delay therefore
cancels out of each budget, and the chip must deliver ``clk`` so that its
registers that talk to the block see the same arrival as the block's
registers. The insertion delay to balance against is the one in the block's
Liberty views. Skew between the chip's registers and the block's registers
comes out of the chip's share.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - ports
     - budget outside the block
     - notes
   * - ``lki_``, ``lko_``
     - 400 ps in and out
     - to the abutting die-to-die adapter
   * - ``chl_`` in
     - 550 ps
     - from the cluster controller across the die
   * - ``rsum_`` out
     - 550 ps
     - to the cluster controller, 10 fF load
   * - ``ring_in_``, ``ring_out_``
     - 1.8 ns of 4 ns
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 3 ns of 10 ns
     - ``shift`` only

The block is timed with each port driven by a ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF unless stated.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the ports.
They need no timing relation to either clock, and they can be asserted and
released in any order. Each must be held low for the minimum length given in
Markdorf-SCT interface (Resets). The block synchronises each reset inside, so
the chip needs no synchroniser of its own.

Power
-----

The block's supply enters at bump sites on M9. Each rail's bumps sit on a
50 um grid, offset from the other rail's by half a pitch, with a 16 um pad.
Inside the block, M8 and M9 carry only power, with straps at most 20 um apart
over the tiles.

The block is held to a static IR drop of 3% per rail from the bump down,
shared as 2.5% in the top and 0.5% in the tile. The drop in the package and
above the bumps is not part of it. Each SRAM is counted as 4 mW. The block
draws about 145 mW at TT (plan); the sign-off run of final-21 reads
98.4 mW at TT with the functional workload, each SRAM counted with 4 mW
added to the 2.85 mW that its Liberty view gives.

Scan
----

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
with ``scan_en`` as the shift enable.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - chains
     - contents
     - length (plan)
   * - 0 to 7
     - chain k of each of the 16 tiles, in ring order
     - about 6,900 flip-flops
   * - 8 to 11
     - the top's own flip-flops
     - about 1,000 flip-flops

The longest chain takes about 69 us a load at 100 MHz. Splitting the
tile-threaded chains by tile for chip-level compression would need more scan
ports on the block.

Placement on the chip
---------------------

The link ports sit on the block's west edge, which abuts the die-to-die
adapter. The 400 ps link budgets assume that abutment, with no channel
between the two. The ``chl_``, ``rsum_``, ``ring_``, ``scan_``, clock and
reset ports sit on the south edge.

A 40 x 40 um keep-out at the northeast corner is left for the chip's thermal
sensor and process monitor, because the package thermal map puts the hot spot
over this block. Inside it the block has no cells and no routing on M1 to M5.
The block's M6 and M7 routing and its M8 and M9 straps may cross it.

The views are built for R0. A mirrored placement (MX) keeps the link on the
west edge but moves the keep-out to the southeast corner and the south ports
to the north, so it can only be used where that still suits the sensor's
position.

Each block's ring is separate. Chaining the rings of several blocks is not
supported, because node numbers are local to a block and a packet is served
by the first node that carries its number.
