Tile placement
==============

The tile was taken through global placement four times on its designed
floorplan: an 80.9 um square die at 58% utilisation, 402 signal pins on the
north edge, regions for the register file and the two multipliers, and a
band along the pin edge for the accumulators, challenge register and control.

Runs 1 and 2 stopped in the flow. The first had a typing error in the scan
stitching hook. The second failed at the end of detailed placement::

   [ERROR DPL-0008] ... cells of group mul0 lie outside their region

because ``improve_placement`` moved 72 multiplier cells out of their
inclusive region. We turned the optimiser off (``ENABLE_DPO = 0``).

Run 3 placed the tile, with one failing endpoint of -2081 ps. The
clock-to-clock bound of one ``clk`` period also covered the ``ring_rst_n``
port, whose 3000 ps input delay on ``ring_clk`` then left nothing for the
path into the ``clk`` domain's synchroniser. Every internal path had at
least +18 ps. The SDC now bounds each reset port's crossing by its outside
budget plus one ``clk`` period.

Run 4 gave WNS -24.3 ps and TNS -1266 ps. The failing endpoints all ran
from the ``rst_n`` port (300 ps of outside delay) into the reset logic and
clock-gate enables of every flip-flop. The RTL now takes ``rst_n`` through
one register inside the tile, which leaves that fan-out a whole cycle.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - cells
   * - 3
     - -2081
     - -2081
     - +2.4
     - 25,750
   * - 4
     - -24.3
     - -1266
     - +2.4
     - 25,744

Stage slacks of run 3, which are those of the datapath: register-file read
(t0 to t1) +296 ps, operand select into the multiplier +261 ps, the
accumulate and fold sums +190 ps. SLVT was 0.0% of cells, and the final
overflow of global placement was below 0.1. The scan chains were 7 x 439
and 433 flip-flops, with one lockup latch where chain 7 enters the
``ring_clk`` flops.

Not yet run at the time of this record: placement with the reset register,
the clock tree, routing and sign-off.
