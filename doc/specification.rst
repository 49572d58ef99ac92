Markdorf-SCT specification
==========================

Markdorf-SCT is the sumcheck aggregation block of a multi-chip proof
accelerator. It runs the local rounds of a degree-2 product sumcheck over two
multilinear tables, A and B, in the Mersenne-31 field, and hands the reduced
tables on for the rounds that span chips. The block is built in ASAP7 for a
1.0 GHz core clock. It consists of one logic-only tile (``sct_tile``), hardened
once and placed 16 times, under a control top (``sct_top``) that also holds
four ``fakeram_256x64`` SRAMs. A chip carries four of these blocks.

The ports, frame formats, ring registers and reset behaviour are fixed in
Markdorf-SCT interface, and the shared constants live in the RTL package
``sct_pkg``. Where this specification and the interface seem to differ, the
interface holds. Figures marked (plan) are estimates made before layout, and
they are replaced by measured figures as the runs come in.

Function
--------

Arithmetic
~~~~~~~~~~

The block computes with canonical residues modulo p = 2^31 - 1, which fit in
31 bits and are never equal to p. On the link a value fills a 32-bit lane with
bit 31 at zero, and a 256-bit word holds eight lanes. A lane that is not
canonical is reduced when it is loaded and sets ``NONCANON``. Results are
bit-exact against the Python reference model.

Rounds
~~~~~~

A job starts from two tables of N = 2^n entries and the claim
S = sum of A[k] B[k] over all k. Each round halves both tables. Round r pairs
entries 2j and 2j + 1 of the current tables, and with da = a[2j+1] - a[2j]
(and db alike) the round polynomial is

   g(X) = sum over j of (a[2j] + X da) (b[2j] + X db)

which has degree 2. The block reports two of its coefficients:

- e0 = g(0) = sum of a[2j] b[2j], the value at zero
- e2 = sum of da db, the leading coefficient

The cluster controller knows the current claim, so it gets g(1) = claim - e0
and the middle coefficient e1 = g(1) - e0 - e2 without further help from us.
It sums the round sums of all blocks that share the proof, draws the challenge
c and sends it back. Every block then folds its tables with

   a[j] = a[2j] + c (a[2j+1] - a[2j])

and b alike, and g(c) becomes the claim of the next round.

Tiles and local rounds
~~~~~~~~~~~~~~~~~~~~~~

Each tile holds ``ENTRIES`` entries of each table (32 in this build). A job
with N entries uses T = max(1, N / ``ENTRIES``) tiles with E = N / T entries
each, and tile t holds entries tE to (t + 1)E - 1. Because the rounds fold the
lowest index bit first, the first log2(E) rounds pair entries that sit in the
same tile, and no tile needs data from another. These are the local rounds.
The top only has to add the tiles' partial sums and broadcast the challenge.

After the local rounds each active tile holds one entry of A and one of B.
The merge collects them into two tables of T entries indexed by tile, writes
them into the job's own buffer range and sends them out as a MERGED frame.
With T = 1 this is the final pair of the sumcheck.

Chip-level rounds
~~~~~~~~~~~~~~~~~

The remaining rounds fold the tile index bits and then the block index bits.
They run as an ordinary RUN on merged tables that the host writes back into one
block's buffer. A table in the buffer uses the first G lanes of each word,
where the group size G = 2^g comes from the RUN header and is at most 8 and at
most N. Merged tables of several blocks can be laid out in consecutive words
with G equal to the number of entries per block. For example, four blocks that
each ran a job with T = 2 produce four merged tables of two entries. The host
writes them as four words per table with G = 2 and sends a RUN with n = 3 and
g = 1. Entry k of the new table is then entry k mod 2 of block k / 2, which is
the index order that the whole proof needs.

Worked example
~~~~~~~~~~~~~~

Take N = 4 with A = (3, 5, 2, 7) and B = (1, 4, 6, 2). The job uses one tile
(T = 1, E = 4) and runs two local rounds. The claim is
S = 3 x 1 + 5 x 4 + 2 x 6 + 7 x 2 = 49.

Round 0 has two pairs.

.. list-table::
   :header-rows: 1

   * - pair j
     - a[2j], a[2j+1]
     - b[2j], b[2j+1]
     - a[2j] b[2j]
     - da db
   * - 0
     - 3, 5
     - 1, 4
     - 3
     - 2 x 3 = 6
   * - 1
     - 2, 7
     - 6, 2
     - 12
     - 5 x (-4) = -20

The round sum is e0 = 15 and e2 = -14, which leaves the block as
p - 14 = 2147483633. The controller finds g(1) = 49 - 15 = 34 (indeed
5 x 4 + 7 x 2) and e1 = 34 - 15 + 14 = 33. With the challenge c = 10 the
fold gives A = (3 + 10 x 2, 2 + 10 x 5) = (23, 52) and
B = (1 + 10 x 3, 6 + 10 x (-4)) = (31, p - 34). The new claim is
g(10) = 15 + 330 - 1400 = -1055.

Round 1 has one pair. It gives e0 = 23 x 31 = 713 and
e2 = 29 x (-65) = -1885, sent as p - 1885 = 2147481762. As a check,
g(0) + g(1) = 713 + 52 x (-34) = -1055, the previous claim. With c = 2 the
last fold leaves a = 23 + 2 x 29 = 81 and b = 31 + 2 x (-65) = -99, or
2147483548. Since T = 1 the MERGED frame carries 81 and 2147483548 in lane 0
of its two words. The last claim, g(2) = -8019, equals 81 x (-99), and the
verifier checks 81 and -99 against the multilinear extensions of A and B at
the point (10, 2), where the first challenge belongs to the lowest index bit.

Operation
---------

The host talks to the block through link frames on two 256-bit valid/ready
streams. A WRITE puts words into the buffer, a READ asks for words back in a
DATA frame, and a RUN starts a job on two tables in the buffer. A typical job
looks like this:

1. The host writes table A and then table B with WRITE frames. A full job
   (N = 512, G = 8) at word 0 takes words 0 to 63 for A and 64 to 127 for B.
2. It sends a RUN header with the job's tag. The job takes one of the two job
   slots and holds the range 0 to 127 until its MERGED frame has left, so a
   WRITE into that range is dropped with ``CONFLICT``.
3. The job loader copies both tables into tiles 0 to T - 1.
4. Each round sends e0 and e2 on ``rsum_`` with the tag and round number, and
   waits for the challenge with the same tag on ``chl_``. The fold follows.
5. The merge writes merged A to words 0 and 1 and merged B to words 2 and 3,
   and the block sends them as a MERGED frame of four data beats.

The buffer holds exactly two full jobs, so the host can load the next job
into words 128 to 255 while the first runs. Jobs run one at a time in the
order of their RUN headers. WRITE and READ frames go on while a job waits or
runs, and READ requests queue up to four deep. The link input never waits for
``lko_ready``, so two blocks whose links feed each other cannot deadlock.

After ``rst_n`` the link input parser is in a search state and takes the
first beat that passes the header check as a header. A header that fails its
checks sets a sticky error bit, and the frame is dropped through its last
beat. The checks, error bits and the outcome wherever two requests meet on one
buffer word or resource are given in Markdorf-SCT interface (Link frames).

Tile
----

The tile is one datapath with two pipelined modular multipliers that serve
both passes, so it handles one pair of each table per cycle in either pass.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - register file
     - 2 x ``ENTRIES`` entries of 31 bits in flip-flops (A and B slots in one
       array), one clock gate per entry, two write ports
   * - read multiplexers
     - four read ports (a0, a1, b0, b1), each able to read any entry of its
       table, feeding the t1 operand registers
   * - operand stage
     - differences da and db mod p and the operand select for the multipliers
   * - multipliers
     - two 31 x 31 multipliers with Mersenne reduction, three stages (plan)
   * - accumulate and fold
     - e0 and e2 accumulators in an evaluation pass, a0 + c da and b0 + c db
       in a fold pass
   * - partial sum register
     - ``ps_e0`` and ``ps_e2``, loaded with the accumulators after an
       evaluation pass or with slot 0 of A and B on MERGE
   * - load staging
     - one ``ld_`` word, written over four cycles
   * - challenge register
     - the tile's challenge input register, on the ungated clock
   * - control
     - state (idle, load, evaluation, wait, fold), pass counters, valid bits
       and clock-gate enables
   * - ring node
     - ring stream register, RINGSTAT, and copies of STATUS and PASSES
       refreshed from the ``clk`` domain by handshake

The two write ports are not tied to a table. A load writes lanes 2i and
2i + 1 of one word into two slots of the same table in one cycle, and the
fold write-back writes slot j of A and slot j of B.

The read ports are written to reach any entry of their table, but the
pipeline addresses a0 and b0 only at even slots and a1 and b1 only at odd
ones, since a pass always reads pair j as slots 2j and 2j + 1. Once that
constant address bit is propagated, each port needs only the 16 entries it
can reach. The hierarchical synthesis of this build does not propagate it
across the boundary between the datapath and the register file, so the
netlist still holds the full multiplexers with constant select nets, and
their removal is open work.

Pipeline
~~~~~~~~

The pipeline counts from the address registers. The edges below follow
Markdorf-SCT interface (Tile commands), for pair j of an EVAL sampled at edge
k and of a fold whose challenge is sampled at edge X.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - stage
     - register and work
     - evaluation
     - fold
   * - t0
     - read addresses
     - k + 1 + j
     - X - 1 + j
   * - t1
     - operands a0, a1, b0, b1 at the multipliers (the one-cycle read)
     - k + 2 + j
     - X + j
   * - t2
     - da and db, operand select into the multiplier operand registers
       (a0 x b0 and da x db, or c x da and c x db)
     - k + 3 + j
     - X + 1 + j
   * - t3 to t5
     - multiplier stages
     - k + 4 + j to k + 6 + j
     - X + 2 + j to X + 4 + j
   * - t6
     - accumulate e0 and e2, or add a0 and b0
     - k + 7 + j
     - X + 5 + j
   * - t7
     - fold write-back of slot j
     - none
     - X + 6 + j

For the fold, pairs 0 and 1 are read ahead at the end of the evaluation pass,
so their t0 and t1 registers are already loaded when the challenge arrives.
The e0 and e2 of a pass with M pairs reach ``ps_`` at edge k + 7 + M, one edge
after the last accumulate.

A fold never reads a slot after writing it, because pair j writes slot j at
t7 after slots 2j and 2j + 1 were read at t1. The next evaluation pass starts
only after the last write-back has landed, which the top ensures by counting
cycles.

Evaluation, wait and fold
~~~~~~~~~~~~~~~~~~~~~~~~~

An EVAL command starts an evaluation pass with the accumulators at zero.
When the last pair has been issued, the tile reads fold pairs 0 and 1 ahead,
then stops its datapath clock and waits. The challenge register runs on the
ungated clock. When it takes a challenge in the wait state, it opens the
datapath clock gates for the next edge, and c enters the multiplier operand
registers together with pair 0. No command from the top is needed to start the
fold. The pipeline's valid bits also run on the ungated clock, so the tile
always knows which stages hold live data.

Load
~~~~

A load word carries up to eight lanes for one table. It is registered at the
tile boundary and written two lanes a cycle, so the tile takes at most one
word every four cycles. The loader therefore streams one word a cycle only
when four or more tiles are loading, and it leaves gaps for smaller jobs.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - link input
     - input registers at the west edge, header and field checks, search
       state, WRITE data path, two job slots with their ranges, READ queue of
       four
   * - buffer
     - four ``fakeram_256x64`` side by side as one single-port buffer of 256
       words of 256 bits (SRAM i holds bits 64i + 63 to 64i), with its
       controller and the fixed grant order
   * - job loader
     - reads table words, reduces lanes that are not canonical, and sends
       ``ld_`` words to the tiles with at most one word per tile every four
       cycles
   * - round sequencer
     - runs jobs in order, issues EVAL and MERGE, counts the tiles' pass
       lengths, and keeps inactive tiles idle and gated
   * - challenge broadcast
     - port register, then a root register in the middle of the spine that
       checks the tag and the wait state and drives every tile's challenge
       input register
   * - adder tree
     - 15 modular adders for each of e0 and e2, registered at each of four
       levels, with inputs masked by the active set or by a one-hot merge
       select
   * - merge path
     - sends one tile's (A, B) a cycle through the tree and packs the lanes
       into merged words for the buffer
   * - link output
     - DATA and MERGED frames in request order, with a skid buffer that holds
       read data while ``lko_ready`` is low
   * - ring top node
     - node 16 with ID, ERRORS, JOBS, SCRATCH and RINGSTAT, and the sticky
       error bits
   * - resets
     - a synchroniser for each port reset, registered distribution to the
       tiles, and copies synchronised into the other domain for the
       handshakes

The tree masks its inputs in the top. A gated tile's ``ps_`` registers keep
whatever the previous job left, so without the mask a job with T = 2 after a
full job would add 14 stale partial sums. The merge uses the same tree with a
one-hot mask, one tile per cycle.

The sequencer starts an evaluation pass or the merge only after the previous
fold's last write-back has landed in the tiles. It knows this time exactly
from the challenge and the pass length, because the tile's timing is fixed.

Latencies
---------

Latencies are counted at register boundaries. The challenge and round-sum
paths are fixed by the cluster's round time, which is set by the all-reduce
and the broadcast, so extra pipelining would not help.

Challenge, 4 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - register
     - place
   * - 1
     - ``chl_`` port register
     - south band
   * - 2
     - spine root, after the tag and state check
     - spine centre
   * - 3
     - tile challenge input register
     - each tile, at its pin edge
   * - 4
     - multiplier operand register (t2)
     - each tile, next to the multipliers

Round sum, 7 cycles after the last accumulate of a round:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - cycle
     - register
     - place
   * - 1
     - tile ``ps_`` register
     - each tile, at its pin edge
   * - 2 to 5
     - adder tree levels 1 to 4
     - spine
   * - 6
     - trunk register
     - trunk channel
   * - 7
     - ``rsum_`` port register
     - south band

Register-file read, 1 cycle: from the t0 address registers through the read
multiplexers to the t1 operand registers at the multipliers.

The challenge path uses its full budget of 4 cycles, and the round-sum path
uses its full budget of 7. There is no spare stage on either, so both depend
on the floorplan keeping the spine, the trunk and the tile pin edge short.

Throughput
~~~~~~~~~~

Each tile handles one pair of each table per cycle in either pass. Let a
round's challenge be sampled at the port at edge 1. With the tile's timing
and the latencies above, the next round sum leaves at edge 22 + Mf + Me at the
earliest, where Mf is the number of pairs in the fold and Me in the next
evaluation pass. The fixed part (about 21 cycles, plan) depends on the top's
command path, but the part that grows with the table is one cycle per pair.
The testbenches measure this as ``pair_cycles``, the slope of round time over
pairs between the first and the last round, and one pair a cycle gives 1.0.

A full job loads 128 words in about 128 cycles, because 16 tiles can take up
to four words a cycle and the buffer delivers one.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - use
   * - ``clk``
     - 1.0 ns
     - core logic, tiles, buffer, link, challenge and round sums
   * - ``ring_clk``
     - 4.0 ns
     - ring nodes, asynchronous to ``clk``

The block has two modes. In ``func`` both clocks run at their periods and
``scan_en`` is held at 0. In ``shift`` both clocks run at 10 ns (100 MHz) and
``scan_en`` is held at 1. Timing is signed off at SS (0.63 V, 100 C) with a 5%
OCV derate, 30 ps setup uncertainty and 8 ps hold uncertainty, and hold is also
met at FF. The clock skew budgets are 30 ps within a tile and 50 ps flop to
flop across the block (plan).

The top's clock tree is balanced to the tiles' flip-flops, not to their clock
pins. It uses the tile's insertion delay from its timing views, and the skew
is measured flop to flop in a flat timing run of the whole block.

Clock gating
~~~~~~~~~~~~

Clock gates are ICG cells (``ICGx*_ASAP7_75t_R``) behind the
``sct_clock_gate`` wrapper, with ``SE`` on ``scan_en`` so that shift clocks
every flip-flop. In a tile, each register-file entry has its own gate, open
only at edges that write it. The datapath gates are closed while the tile is
idle, inactive in the job or waiting for a challenge, and the challenge itself
opens them for the fold as described under Tile. Every gate enable is forced
on while ``rst_n`` is asserted, so the reset reaches every gated flip-flop.
At the top, the same wrapper gates wide register banks that load only now and
then (plan).

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every path between ``clk`` and ``ring_clk`` goes through a two-flop
synchroniser or carries data qualified by one. Register writes from the ring
into the ``clk`` domain, and copies of ``clk``-domain registers back to the
ring, use a four-phase request and acknowledge handshake:

1. The source loads its data register and raises the request. The data
   registers are not reset and are loaded only when a request starts, so they
   are stable for as long as the request is high.
2. The destination sees the synchronised request, takes the data and raises
   the acknowledge.
3. The source sees the acknowledge and drops the request, then the
   destination drops the acknowledge.

Both halves idle at zero, and no new request starts until both are back at
zero. A reset of either domain is synchronised into the other and clears both
halves. A transfer in flight is then dropped, never repeated, and the ring
side reports a dropped write in ``XFERDROP``. Since the data registers only
change when a request starts, a reset can stop a transfer but never alter
data that the other side is still capturing.

In the timing constraints each crossing is bounded by a maximum delay that
ignores clock latency, with its hold check removed, instead of being cut by
clock groups. The bound keeps a handshake's data settled before the
synchronised request that qualifies it arrives.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the top's ports. Each is
synchronised in its own domain by a reset synchroniser that is not scanned,
and then distributed by registers as a synchronous reset, because ASAP7 scan
flip-flops have no asynchronous reset. Two synchroniser flops and two
distribution stages give the 4 cycles within which the logic enters and
leaves reset.

What each reset alone does, seen at the ports, is stated in Markdorf-SCT
interface (Resets). In short, ``rst_n`` clears the control state of the core
(parser, job slots, queues, sequencer, tile pipelines, error bits, and the
JOBS, PASSES and SCRATCH registers) but keeps the buffer and the tiles' tables,
and the ring side only loses a crossing that was in flight. ``ring_rst_n``
clears the ring nodes and their status, and the core only loses a crossing that
was in flight. While the logic behind a port is in reset, that port accepts no
transfer.

Minimum length
~~~~~~~~~~~~~~

A reset must stay asserted long enough to reach its logic, to clear the
tile pipeline and to clear both halves of every handshake, including the half
in the other domain and its return through the handshake's own synchroniser.
A synchroniser can take one extra cycle for phase, so we count three cycles
for each.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - ``rst_n``
     - ``ring_rst_n``
   * - own synchroniser and distribution
     - 4 ``clk``, 4 ns
     - 4 ``ring_clk``, 16 ns
   * - tile pipeline t0 to t7 with every gate open
     - 8 ``clk``, 8 ns
     - none
   * - synchronised into the other domain
     - 3 ``ring_clk``, 12 ns
     - 3 ``clk``, 3 ns
   * - other half of the handshake cleared
     - 1 ``ring_clk``, 4 ns
     - 1 ``clk``, 1 ns
   * - cleared half seen back through the handshake synchroniser
     - 3 ``clk``, 3 ns
     - 3 ``ring_clk``, 12 ns
   * - longest chain
     - 4 + 12 + 4 + 3 = 23 ns
     - 16 + 3 + 1 + 12 = 32 ns

The pipeline's valid bits clear at the first edge in reset, but we count the
full depth so that the figure holds even if a stage drains instead. The
pipeline step runs alongside the handshake chain, so it does not add to it.
The interface asks for 64 ns for both resets, which is 64 ``clk`` cycles and
16 ``ring_clk`` cycles and twice the longest chain.

Scan
----

The block uses full scan. The flow swaps every flip-flop except those of the
synchronisers for an ``SDFH`` scan cell and stitches the chains by placement.
A chain crosses between clocks only through a lockup latch and never ends on a
synchroniser's first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - contents
     - length (plan)
   * - tile 0 to 7
     - the tile's own flip-flops
     - about 430 each
   * - top 0 to 7
     - chain k of tiles 0 to 15, threaded in ring order
     - about 6,900 each
   * - top 8 to 11
     - the top's own flip-flops
     - about 1,000 each

We read the requirement of eight chains per tile and four at the top as each
level's own chains. The longest chain of about 6,900 flip-flops shifts in
about 69 us at 100 MHz, and the unload of one pattern overlaps the load of
the next. Chip-level compression can split the tile-threaded chains by tile
later.

Floorplan
---------

Tile
~~~~

The tile is near square at a starting utilisation of 58%, about 75 um a side
(plan). All signal pins sit on the north edge, about 400 of them (see Sizes
and margins). The register file and its read multiplexers sit in the middle,
with the two multipliers against them on the west and east and the operand
registers between. This is the densest mux and pin region of the block, and
keeping it tight against the multiplier inputs is what makes the one-cycle
read work. A placement region keeps the register-file group together. The
accumulators, challenge register, ``ps_`` registers, load staging and control
sit along the pin edge.

Top
~~~

The top is a grid of 5 x 4 slots, each a tile plus a channel of at most
12 um. A horizontal spine of about 25 um runs the full width between rows 1
and 2. It holds the challenge root, the adder tree, the load distribution and
the sequencer. Tiles below the spine are placed R0 with their pins up, and
tiles above it MX with their pins down, so every tile's pin edge faces the
spine.

::

             col 0     col 1     col 2       col 3     col 4
           +---------+---------+---------+ +---------+-----------+
    row 3  |  tile   |  tile   |  tile   | |  tile   | ring   | K|
           +---------+---------+---------+ +---------+ node   +--+
    row 2  |  tile   |  tile   |  tile   | |  tile   | status    |
           +=========+=========+=========+=+=========+===========+
           |                        spine                        |
           +=========+=========+=========+=+=========+===========+
    row 1  |  SRAMs  |  tile   |  tile   |t|  tile   |  tile     |
   link    +---------+---------+---------+r+---------+-----------+
    row 0  |  link   |  tile   |  tile   |u|  tile   |  tile     |
   (west)  |  regs   |         |         |n|         |           |
           +---------+---------+---------+k+---------+-----------+
           |         south band: chl_ and rsum_ registers        |
           +-----------------------------------------------------+

The link ports are on the west edge, where the die-to-die adapter abuts the
block. The west slots of the lower rows hold the four SRAMs side by side
(each 16.7 x 42 um, about 67 x 42 um together), their controller and the link
registers. The east slots of the upper rows hold the 40 x 40 um keep-out (K)
in the northeast corner, the ring top node and the status logic. The keep-out
holds the chip's thermal sensor and process monitor, because the package
thermal map puts the hot spot over this block. It has a placement blockage, no
rows and routing blockages on M1 to M5.

The ``chl_``, ``rsum_`` and ``ring_`` ports are on the south edge. A south
band of about 10 um holds the ``chl_`` and ``rsum_`` port registers, and a
trunk in the channel between lower columns 2 and 3 joins the band to the
centre of the spine. The ring ports have no registers of their own. The top
node's stream register takes ``ring_in`` directly and tile 15's output
register drives ``ring_out``, so the ring keeps its delay of one cycle per
node, and the 2.17 ns left inside the ring budget covers the wire. Tiles are
numbered along the ring so that the ring and the scan chains that follow it
take short hops between neighbouring tiles.

Power grid
----------

Signals use M1 to M6 in the tile and M1 to M7 at the top, where M7 crosses the
tiles. M8 and M9 carry power only.

The tile's rails and straps reach M6, and its supply pins are on M6. The top's
straps are on M8 and M9, at most 20 um apart over the tiles, with via stacks
down to the tiles' M6 straps and the SRAMs' M4 pins. The supply enters at bump
sites on M9. Each rail's bumps sit on a 50 um grid, offset from the other
rail's by half a pitch, and each bump is modelled as the strap points under
its 16 um pad.

The static IR-drop limit of 3% per rail covers the whole path from the bump to
a cell, and the drops of the two levels add. We give 0.5% to the tile and 2.5%
to the top. The top is analysed with the bump feeds above, and the tile with
its supply fed only where the top's via stacks land on its M6 straps, so the
drop along those straps is counted once. A project script adds the two drops.
Each SRAM counts as 4 mW in the analysis.

Sizes and margins
-----------------

Tile size
~~~~~~~~~

The tile is estimated at about 26,000 cells (plan), of which about 3,450 are
flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - cells (plan)
     - flip-flops (plan)
   * - register file with entry gates and write select
     - 4,000
     - 1,984
   * - read multiplexers, four ports of 31 bits from 32 entries
     - 4,000
     - none
   * - two multipliers with their stage registers
     - 11,000
     - 550
   * - operand, difference, accumulate and fold units
     - 3,000
     - 600
   * - load staging, control, ring node, buffering
     - 4,000
     - 300

The flip-flops are ``SDFH`` scan cells of 0.36 um2 each, about 1,250 um2 in
all. The other cells average about 0.09 um2, which adds about 2,000 um2. At 58%
utilisation, 3,250 um2 of cells need about 5,600 um2, or 75 um a side.
Register-file depth moves the size most. At 16 entries per table the register
file and the read multiplexers roughly halve, and the tile drops to about
22,000 cells and 68 um a side (plan). The number of local rounds per load is
log2(``ENTRIES``).

Top outline
~~~~~~~~~~~

With a tile side s and a channel c, the outline is 5s + 4c wide and
4s + 2c + 25 + 10 um high (two channels, the spine and the south band).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - channel
     - outline
     - aspect
   * - 10 um (plan)
     - 415 x 355 um
     - 1.17 : 1
   * - 12 um (limit)
     - 423 x 359 um
     - 1.18 : 1

At 415 x 355 um the block covers 0.147 mm2. The 16 tiles take 90,000 um2,
the SRAMs 2,800 um2 and the keep-out 1,600 um2. The top's own logic of 13,000
to 20,000 cells (plan), about 4,000 of them flip-flops, needs about 2,000 to
3,000 um2 of cells. It is dense only in the
spine, where the 30 tree adders alone are about 10,500 cells.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - edge
     - pins
     - room
   * - top, west
     - 518
     - about 0.3 um a pin over the 160 um of the lower rows
   * - top, south
     - 162
     - about 2.5 um a pin over 415 um
   * - tile, north
     - 402
     - about 0.19 um a pin over 75 um, every fourth M5 track

The tile's north edge is the tightest. Its 402 pins are the 257 ``ld_`` pins,
62 ``ps_``, 32 ``chl_``, 8 ``cmd_``, 18 ring, 4 ``ring_id``, 17 scan and the 4
clocks and resets.

Port budgets
~~~~~~~~~~~~

The top's port budgets are counted from the mean clock arrival at the block's
registers, so the clock insertion delay cancels out. What is left inside the
block is the period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - ports
     - outside
     - inside
     - first or last register
   * - ``lki_``, ``lko_``
     - 400 ps
     - 570 ps
     - link registers at the west edge
   * - ``chl_``
     - 550 ps
     - 420 ps
     - port register in the south band
   * - ``rsum_`` (10 fF load)
     - 550 ps
     - 420 ps
     - port register in the south band
   * - ``ring_in_``, ``ring_out_``
     - 1.8 ns
     - 2.17 ns
     - top node stream register, tile 15 output register
   * - ``scan_in``, ``scan_out`` (shift)
     - 3 ns
     - 6.97 ns
     - first and last scan cells

Every top port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF unless
stated. Every path between the top and a tile is register to register, because
the tile's inputs are registered at its boundary and its outputs come straight
from registers. We split each such period between the top's wire and the
tile's own logic.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 14 40

   * - tile ports
     - period
     - top
     - tile
     - top's part
   * - ``cmd_``, ``ld_``, ``chl_`` in
     - 1.0 ns
     - 650 ps
     - 320 ps
     - clock to output, fanout to 16 tiles and up to about 330 um of
       buffered wire from the spine centre
   * - ``ps_`` out
     - 1.0 ns
     - 750 ps
     - 220 ps
     - about 100 um of wire to the spine, the mask, one modular adder and
       setup
   * - ring in and out
     - 4.0 ns
     - 2,030 ps
     - 970 ps at each end
     - up to about 400 um of wire and repeaters between neighbouring nodes
   * - ``scan_in``, ``scan_out`` (shift)
     - 10 ns
     - 3 ns
     - 6.97 ns
     - wire to the neighbouring tile or the port

Each split leaves 30 ps for the setup uncertainty. The tile is timed with these
shares as its external delays, from the mean clock arrival at its own
registers, and a flat timing run of the whole block checks the sums.

Scan time
~~~~~~~~~

A tile has about 3,450 flip-flops, which gives about 430 on each of its 8
chains. Sixteen tiles threaded in ring order give about 6,900 on each of the
top's chains 0 to 7, or 69 us a load at 10 ns a bit. The top's own roughly
4,000 flip-flops on chains 8 to 11 shift in about 10 us.

Buffer
~~~~~~

The buffer holds 256 words of 256 bits (8 KiB). A full job of 512 + 512
entries at G = 8 takes 2 x 512 / 8 = 128 words, so the buffer holds exactly
two full jobs. That matches the two job slots, and lets one job load while the
other runs. The merge writes 2W words into the job's own range, with
W = ceil(T / 8), so at most 4 words of the 128 are overwritten.

Power
~~~~~

The block draws about 145 mW at TT (estimate), or about 1.0 W/mm2. At 0.7 V
that is about 210 mA. Over 415 x 355 um a 50 um grid gives about 59 bumps a
rail, or about 3.5 mA a bump. The drop shares are 3.5 mV in the tile and
17.5 mV at the top.

Other limits
~~~~~~~~~~~~

SLVT cells are capped at 35% of the cells at each level, counted by a project
script. RVT and LVT are unrestricted.
