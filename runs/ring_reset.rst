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

Layout of both levels on this RTL: run1 (see :doc:`runs`).
