Tile clock tree
===============

The tile's tree is built by ORFS (``make tile-cts``) from the placed
database, and ``flow/sct_tile/clock.tcl`` then reads the flow SDC against
the built tree and repairs setup and hold with both corners loaded. Ten runs
were needed before the tree was fit for routing. Figures below are from
``flow/sct_tile/report.tcl`` on ``cts.odb`` with the functional SDC and
placement parasitics, setup at SS and hold at FF. Skew is the spread of the
mean clock arrival over all flip-flops at SS.

Regions and the legaliser
-------------------------

Run 1 stopped in the tree step's own legalisation::

   [INFO DPL-0035]  clkbuf_leaf_1_u_load\/staging_clk
   [ERROR DPL-0036] Detailed placement failed.

The legaliser keeps every cell that is not in a group out of all group
regions, and the four inclusive regions of the floorplan cover the core
apart from two columns of 6.8 um. On ``placed.odb`` all 3,176 ungrouped
cells sit in those columns. The tree builder had also picked BUFx24 for
its leaves. We now release the groups and regions before the tree
(``pre_clock.tcl``), since placement has done their work, and limit the
tree to BUFx4, BUFx8 and BUFx12.

Hold on scan_en and the tie nets
--------------------------------

Run 2 found 4,672 hold violations, the worst -231 ps on ``sum_b[17]/SE``.
The flow SDC gives ``scan_en`` a 0 ps input delay against the ideal clock,
which after the tree asks for the full insertion delay on every SE pin.
``clock.tcl`` now moves ``scan_en`` to the mean register arrival, as the
other inputs are, and the count fell to 2,304.

Run 3 still showed 2,533 max-slew violations (up to 1.7 ns). They were
there at placement already: hierarchical synthesis leaves four constant
nets of 877 loads each in the register file's read multiplexers, and
repair does not buffer a constant. Each load now gets its own tie cell
(3,529 ties, about 100 um2), and the violations are gone.

Shift mode and the ring clock
-----------------------------

In shift both clocks come from one tester clock, and the functional paths
between ``clk`` and ``ring_clk`` keep their hold checks there. The ring tree
(56 sinks) arrived at 73 ps against 292 ps for the core tree at SS, so run 3
had -115 ps of hold in shift at FF. Nine BUFx4 at the ring clock's root
bring the ring registers to within 12 ps of the core mean, and shift hold is
now positive.

Branch trim and the clock-gate enables
--------------------------------------

The tree builder balances the 71 gated branches and the free registers
coarsely. In run 4 the branch means spread from 250 to 286 ps at SS, with
the staging branch (256 flops) the earliest. The worst setup path was the
staging gate's enable::

   cmd_valid (in) -> u_control ... -> u_load/u_staging_gate/u_icg/ENA
   clock network delay 287.4 (input reference), 123.9 (gate)
   library setup time -72.0
   slack -45.5

The enable comes from a port whose budget assumes a boundary register, while
the gate is clocked 125 ps ahead of its registers. We took these steps, each
one run:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - skew SS (ps)
     - hold FF (ps)
   * - 4
     - ties split, ring clock delayed
     - -45.5
     - 44.7
     - +9.8
   * - 5
     - branch trim, target following the latest branch
     - -43.1
     - 29.2
     - +5.7
   * - 6
     - trim against a fixed target; gates in LVT, staging and challenge gates in SLVT
     - -8.6
     - 43.2
     - +8.5
   * - 8
     - buffer right below the two port-fed gates removed; free registers trimmed as a branch
     - -9.5
     - 41.9
     - +8.5
   * - 9
     - 14 inverter pairs removed, one of them on the ``cmd_valid`` path
     - -6.3
     - 41.9
     - +8.5

The skew of runs 4 to 9 counts the lockup latch of chain 7 (DLLx1), which
is clocked about 17 ps after the latest flip-flop. Without it, run 8 already
spread the flip-flops over 25 ps, and the report leaves the latch out since.
In run 5 the trim target followed the latest branch, which every round moved
up, so the whole tree climbed 30 ps and the gate kept its place relative to
the input reference. A fixed target cured that. The flavour of the clock
gates did the most: synthesis maps every gate to ICGx2 in RVT, whose enable
setup at SS is 72 ps, and repair never resizes a gate. Run 7 stopped in ORFS
on a log line that printed the name of a buffer after it was destroyed.

After run 9 the staging gate's enable meets timing. The remaining failures
of run 9 were ``cmd_valid`` and ``cmd_op`` into ``u_control`` registers on
the free branch, at -6 ps, which repair after global route recovers. Run 10,
on the placement with the revised tile SDC, gave +4.7 ps setup, +6.3 ps hold
and 24.9 ps of skew (flip-flops 268.9 to 293.5 ps at SS, 13.7 ps at FF).

Hold repair inserts about 2,600 buffers, nearly all on scan paths (Q to SI
between neighbours) that the 10 ps margin catches.
