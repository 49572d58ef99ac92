Markdorf-SCT verification
=========================

The block is checked against a Python reference model in ``model/``. The
model computes the field arithmetic, the tile passes, whole jobs and the block
at the level of link frames, round sums and ring registers. Its own tests run
with ``python3 -m pytest model``. The model also writes the vector files in
``tests/cases/``, which the two SystemVerilog testbenches read with
``$readmemh`` and compare bit for bit. ``python3 -m model.generate`` rewrites
every vector file from fixed seeds, so the files only change when the model or
the scenarios change. Each file starts with two ``//`` comment lines, the
first naming the generator, and ``$readmemh`` skips them.

Every vector file holds one record a line, written as one hex number with the
most significant digit first. Fields are given below as bit ranges of that
number. Unused bits are zero. A testbench declares a memory of the record
width, reads the whole file into it and walks it with an index until it meets
the terminator record. The depths in the tables are upper bounds that the
generator enforces.

Tile vectors
------------

``tb/sct_tile_tb.sv`` drives the tile ports directly from two files:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - file
     - width
     - depth
     - contents
   * - ``tests/cases/tile/drive.hex``
     - 384
     - 4096
     - inputs to drive, in order of edge
   * - ``tests/cases/tile/check.hex``
     - 192
     - 1024
     - expected ``ps_e0`` and ``ps_e2``, in order of edge

Edges are numbered as in the interface description. Edge 0 is the first
rising edge of ``clk`` at which the tile's ``rst_n`` input is high, so the
testbench releases ``rst_n`` after edge -1. Before that, ``rst_n`` is held low
for at least 16 cycles. No record uses an edge below 16.

Drive records
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - use
   * - 383:352
     - edge
     - the edge at which the tile samples these inputs
   * - 351:344
     - valid
     - bit 0 ``ld_valid``, bit 1 ``cmd_valid``, bit 2 ``chl_valid``
   * - 343:336
     - op
     - ``cmd_op`` in bits 1:0
   * - 335:328
     - pairs
     - ``cmd_pairs`` in bits 4:0
   * - 327:320
     - table
     - ``ld_table`` in bit 0
   * - 319:312
     - slot
     - ``ld_slot`` in bits 4:0
   * - 311:304
     - lanes
     - ``ld_lanes`` in bits 1:0
   * - 303:288
     - zero
     -
   * - 287:256
     - challenge
     - ``chl_data`` in bits 30:0
   * - 255:0
     - load data
     - eight 32-bit lanes, lane i in bits 32i+31:32i, bit 31 of each lane zero

The testbench keeps a cycle counter. When the counter reaches the edge of the
next record, it drives every field of that record onto the ports before that
edge and moves to the next record. It drives every valid low before every
other edge. The other inputs may keep their last value. Lane i of the load
data goes to ``ld_data[31i+30:31i]``, that is,
``ld_data[31*i +: 31] = rec[32*i +: 31]`` for i from 0 to 7. The list ends
with a record whose edge is ``32'hffff_ffff``.

Each record has one valid bit set. The drive list holds, besides the ordinary
load words, commands and challenges, some inputs that the tile must ignore:
commands sampled in the load, evaluation, wait and fold states, load words
sampled in the evaluation and wait states, challenges sampled in the idle and
fold states, and commands with ``cmd_op`` 2 or 3. None of them is sampled at
the first or last edge of a state. A load word writes lanes 0 to
2^lanes - 1, and the lanes above them carry random canonical values that the
tile must not write.

Every run except ``workload`` also drives a load word of its own at the edge of
about half of the commands that the tile takes, which the tile must ignore. It
writes eight random lanes from slot 0 of a random table, so an EVAL that took it
would read the new slots 0 and 1 as pair 0 and show another result.

Check records
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - use
   * - 191:160
     - command
     - edge at which the EVAL or MERGE was sampled
   * - 159:128
     - first
     - first edge after which the outputs must show the values
   * - 127:96
     - last
     - last edge after which they must still show them
   * - 95:88
     - kind
     - 1 EVAL, 2 MERGE
   * - 87:80
     - pairs
     - M of the EVAL, zero for MERGE
   * - 79:72
     - figure
     - 1 the long pass and 2 the short pass of the ``pair_cycles`` figure, otherwise 0
   * - 71:64
     - zero
     -
   * - 63:32
     - e0
     - ``ps_e0`` (slot 0 of A after MERGE) in bits 30:0
   * - 31:0
     - e2
     - ``ps_e2`` (slot 0 of B after MERGE) in bits 30:0

After every edge from first to last inclusive, the testbench compares
``ps_e0`` and ``ps_e2`` with the record. For an EVAL, first is command + 7 + M
and last is the edge of the next EVAL or MERGE that the tile accepts. For a
MERGE, first is command + 1 and last is the edge of the next accepted load
word or command, because the interface does not say whether the outputs
follow a later write of slot 0. The last edge of the final check record lies
beyond every drive record, and the run ends there. The list ends with a record
whose command edge is ``32'hffff_ffff``.

Exactly one record has figure 1 (an EVAL with M = 16) and one has figure 2 (an
EVAL with M = 1). The testbench prints ``FIGURE pair_cycles X`` with
X = (L1 - L2) / (M1 - M2), where L is the number of cycles from the command
edge to the first edge at which the outputs hold the pass result.

Top vectors
-----------

``tb/sct_top_tb.sv`` runs one scenario at a time. A scenario NAME has three
files, and ``tests/cases/top/scenarios.txt`` lists the names, one a line after
a ``#`` comment line. The testbench takes the path prefix as a plusarg, for
example ``+case=tests/cases/top/sizes``, and reads ``<prefix>_in.hex``,
``<prefix>_rsum.hex`` and ``<prefix>_out.hex``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - file
     - width
     - depth
     - contents
   * - ``NAME_in.hex``
     - 288
     - 4096
     - input beats and testbench actions, in order
   * - ``NAME_rsum.hex``
     - 256
     - 256
     - every expected round sum and the challenge that answers it
   * - ``NAME_out.hex``
     - 272
     - 2048
     - every expected output beat on ``lko_``

Some input headers carry random bits in 255:96, and RUN headers carry a random
length, which the block does not read. The testbench starts each scenario with
``rst_n`` and ``ring_rst_n`` low for 64 ``clk`` cycles, releases both, and
holds ``lko_ready`` high. It then runs three loops side by side: one walks the
input records, one checks round sums and answers them, and one checks output
beats.

Input records
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - use
   * - 287:280
     - kind
     - 0 END, 1 BEAT, 2 SYNC, 3 CHECK, 4 CHALLENGE, 5 READY, 6 RESET
   * - 279:272
     - last
     - BEAT: ``lki_last`` in bit 0
   * - 271:256
     - gap
     - cycles to wait before the record is carried out
   * - 255:0
     - data
     - BEAT: ``lki_data``. Other kinds: arguments in 32-bit lanes

Each record first waits gap cycles, with ``lki_valid`` low, and is then carried
out as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - kind
     - action
   * - BEAT
     - Drive ``lki_valid`` high with the data and last, and hold them until
       the beat is accepted (``lki_valid`` and ``lki_ready`` high at an edge).
       ``lki_valid`` goes low after that edge unless the next record is a BEAT
       with gap 0.
   * - SYNC
     - Wait until the testbench has seen at least lane 0 round sums and
       accepted at least lane 1 output beats, both counted from the start of
       the scenario.
   * - CHECK
     - Wait as for SYNC, then wait 32 ``ring_clk`` cycles. Read ERRORS and JOBS
       of node 16 over the ring and compare them with lane 2 and lane 3. If
       lane 2 is not zero, write lane 2 to ERRORS, wait 32 ``ring_clk``
       cycles, and read ERRORS again, expecting zero.
   * - CHALLENGE
     - Drive ``chl_valid`` high for one cycle with ``chl_tag`` = lane 0 bits
       7:0 and ``chl_data`` = lane 1 bits 30:0. These are challenges that the
       block must drop.
   * - READY
     - Set the ``lko_ready`` mode to lane 0: 0 held low, 1 held high, 2 a
       pseudo-random pattern of the testbench's own that is high in at least
       one cycle of every four.
   * - RESET
     - Drive ``rst_n`` low for lane 0 ``clk`` cycles (64 or more) and release
       it. The round sum and output beat counts go on from where they were.
   * - END
     - Stop driving. Wait until every round sum and output beat in the other
       two files has been seen (at most 100,000 cycles), then wait 500 more
       cycles and fail on any further ``rsum_valid`` or ``lko_valid``.

Round sum records
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - use
   * - 255:248
     - kind
     - 1 round sum, 0 END
   * - 247:240
     - tag
     - expected ``rsum_tag``, and ``chl_tag`` of the answer
   * - 239:232
     - round
     - expected ``rsum_round``
   * - 231:224
     - stray
     - 1 if a stray challenge goes before the answer
   * - 223:192
     - e0
     - expected ``rsum_e0``
   * - 191:160
     - e2
     - expected ``rsum_e2``
   * - 159:128
     - delay
     - cycles from the round sum to the answer (1 or more)
   * - 127:96
     - answer
     - ``chl_data`` of the answer, which may be p
   * - 95:64
     - stray delay
     - cycles from the round sum to the stray challenge, below delay
   * - 63:32
     - stray tag
     - ``chl_tag`` of the stray challenge
   * - 31:0
     - stray data
     - ``chl_data`` of the stray challenge

The testbench samples ``rsum_valid`` at every edge. When it is high at edge s,
the values beside it are compared with the next record, and the testbench
drives the answer so that the block samples ``chl_valid`` high at edge
s + delay. If stray is 1, it drives the stray challenge for edge
s + stray delay first. A round sum beyond the END record is an error. Every
``rsum_valid`` pulse counts towards the SYNC counts.

Output records
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - bits
     - field
     - use
   * - 271:264
     - kind
     - 1 beat, 0 END
   * - 263:256
     - last
     - expected ``lko_last`` in bit 0
   * - 255:0
     - data
     - expected ``lko_data``

Every beat accepted on ``lko_`` is compared with the next record, and a beat
beyond the END record is an error. The records are the DATA and MERGED frames
in the order that the interface description gives. While ``lko_valid`` is
high and the beat has not been accepted, the testbench also checks that the
beat does not change.

Scenarios
~~~~~~~~~

Every scenario ends with a CHECK after all its outputs and then END. The
vectors never depend on an order or timing that the interface leaves free,
and the generator refuses a scenario that does. A READ never covers words of
a job that still holds its slot, or words that a WRITE changes before the DATA
frame has left. A READ goes in while a job is pending only when that job waits
for an answer given 600 cycles late, so the DATA frame certainly comes before
the MERGED frame. Likewise a RUN, READ or WRITE whose outcome depends on a
held slot or queue place is sent only while ``lko_ready`` is held low or a job
waits for such a late answer.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - scenario
     - contents
   * - ``sizes``
     - One job at a time with N from 2 to 512 and G from 1 to 8,
       unused lanes filled with non-canonical values that must not set
       ``NONCANON``, challenges 0, 1 and p - 1 among random ones, and a READ
       of the merged words after each job. Two jobs fill the whole buffer
       (N = 256 with G = 2, N = 512 with G = 4), so that every tile also loads
       words of fewer than eight lanes.
   * - ``queued``
     - Two RUNs queued back to back, the second on the first one's range so
       that it loads the merged words, with a challenge carrying the queued
       job's tag. A full 16-tile job followed by jobs with T = 2 and T = 1.
       WRITE and READ frames while a job waits for its challenge.
   * - ``slot_order``
     - Three jobs, of which the third takes slot 0 after the first has left
       while the second still holds slot 1 and waits for a late answer.
       ``lko_ready`` is then held low until every round sum of the third job
       has been seen, so it must start as soon as the second job's merge words
       are written although that job's MERGED frame is held. A fourth RUN
       meanwhile finds both slots held and sets ``OVERFLOW``.
   * - ``chip_t1``, ``chip_t2``, ``chip_t4``, ``chip_t16``
     - A local job with T = 1, 2, 4 or 16, then a chip-level RUN on the
       merged tables of several blocks (this block's and model results for
       the others) with G equal to the entries per block.
   * - ``throughput``
     - Four 512-entry jobs back to back with a fixed answer delay of 4
       cycles, for the ``pair_cycles`` figure and power activity.
   * - ``mixed``
     - Eight rounds of one or two random jobs with random N, G and address,
       WRITE beats with gaps, READs of random words, and a random
       ``lko_ready``.
   * - ``err_header``
     - Wrong marker on a frame with data beats, then good frames.
   * - ``err_opcode``
     - Unknown opcodes (including DATA and MERGED sent as input) with data
       beats.
   * - ``err_size``
     - RUN with n = 0, n = 10 and g > n.
   * - ``err_range``
     - WRITE and READ past word 255, length 0, RUN past word 255.
   * - ``err_length``
     - WRITE with ``lki_last`` early, late (three beats past the length,
       and one beat past it, the frame's last, after which the next frame
       must be parsed), and on the header, READ and RUN without ``lki_last``
       on the header.
   * - ``err_conflict``
     - WRITE into the range of a job that holds a slot, and a WRITE beside
       it that must go through.
   * - ``err_overflow``
     - A fifth READ with four queued, and a third RUN with both slots held.
   * - ``err_challenge``
     - Challenges while no job waits and with a wrong tag while one waits.
   * - ``err_noncanon``
     - Table lanes with bit 31 set and equal to p, and a challenge equal to p.
   * - ``search``
     - Beats before the first header, a WRITE cut by ``rst_n``, its remaining
       beats after the reset, a data beat that holds a valid header, and,
       after a reset, a READ that passes the search but fails its range
       check as its own last beat, so that the bad marker after it counts,
       and, after another reset, a READ that the search takes and serves,
       followed by a bad marker that counts.

Every error scenario follows each bad frame with a good frame that must
complete and a CHECK of the expected ERRORS value. Most answers come 4 cycles
after their round sum, and a few come after 1, 6, 9 or 12 cycles. The top
testbench prints ``FIGURE pair_cycles X`` from the first job of
``throughput``, as Markdorf-SCT specification (Throughput) defines it.

Testbench plan
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - model tests
     - ``python3 -m pytest model``. Field arithmetic at 0, 1 and p - 1 and on
       non-canonical lanes. For every round of jobs from N = 2 to 512,
       g(0) + g(1) equals the previous claim and e0 and e2 match the round
       polynomial computed from the whole tables, and the final pair equals
       the multilinear extensions of A and B at the challenge point, with the
       first challenge binding index bit 0. Group sizes and merge layout,
       every error case, slots and queues, the ring registers, and chip-level
       jobs over the merged tables of 2 to 8 blocks (T = 1, 2, 4, 16) against
       the rounds of one large sumcheck. It also fails when a vector file
       differs from what the generator writes.
   * - tile
     - ``tb/sct_tile_tb.sv`` on the tile vectors. Values and exact edges of
       ``ps_e0`` and ``ps_e2`` for N = 2 to 32 per tile, every M from 1 to 16,
       loads of 1, 2, 4 and 8 lanes, inputs at the earliest edge that the
       interface allows, inputs that must be ignored (a load word beside a
       command among them), and the ``pair_cycles`` figure.
   * - top
     - ``tb/sct_top_tb.sv`` on every scenario in ``scenarios.txt``, several
       short scenarios to a run, each from a reset. Round sums, output frames
       and error bits bit for bit, the ``lko_`` hold rule, and the
       ``pair_cycles`` figure in ``throughput``. Two stress runs chain
       scenarios without a reset, with random gaps between beats, a random
       ``lko_ready`` where the vectors hold it high, longer answer delays and
       ring traffic beside them. One of them runs ``throughput`` three times,
       so that every tile has counted more than 128 passes when its PASSES
       register is read.

Resets, ring traffic and the latency budgets are not in the vector files. The
testbenches drive them on their own, from the interface description: each
reset alone and both together at the minimum length, in mid-frame, in each
cycle of a ring register transfer and followed by an access in the first
cycle after it, with the outcome that the interface gives for each case.
The top's ``ring_reset`` run holds ``ring_rst_n`` low for 64 ns inside a
stream of 40 back-to-back reads at each of the six beats of a packet, and
requires whole packets on ``ring_out``, every read that starts 12 or more
``ring_clk`` cycles after the rise served, and SCRATCH unchanged. It then reads
ERRORS across a ring reset in which OPCODE was set, and a tile's PASSES across
a ring reset in which ``rst_n`` cleared them, with beat 0 at each edge 5 to 16
after the rise: a read that is served returns the value after the reset.

The RTL's own assertions (operand pairing, hazards, the challenge and
round-sum latencies) hold once their module has seen its reset: each module
with assertions keeps a simulation-only flag, ``checks_on``, that starts at 0
and is set on the first clock edge with its reset asserted. In the sign-off's
gate-level runs every register starts at a random value, and the tiles'
resets come from registers of the top, so until the top's reset reaches
them the tiles hold arbitrary state with their reset released; the top's
first whole sign-off stopped all 24 gate-level runs there. The flag and the
checks sit outside synthesis (``SYNTHESIS`` is defined there), and the
assertion runs (``make check-assertions``) pass, and their self-test still
sees the round-sum latency assertion fire on a copy whose expected latency is
one edge off.

Mutants that survive
--------------------

Each level's mutants item draws twice: 30 mutants over all modules
(``all``) and 20 over the control logic (``control``). In the function
group of ``signoff run`` on ``a8bbe98`` (``--only function``), the tile's
bench caught 26 of 30 and 19 of 20, and the top's 27 of 30 (one more
proved equivalent and one set aside by rule) and 19 of 20. The survivors
below change nothing that a test keeping to the interface can observe, so
they stay.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no port shows it
   * - tile, clock gate ``test_enable`` stuck at 0
     - shows only with ``scan_en`` high, which the functional mode never has
   * - tile, clock gate ``clk`` inverted on one entry
     - the entry takes the same write data half a cycle early, and no edge
       reads a slot that is being written
   * - tile, ``offset_select`` without reset
     - it follows ``fold``, which is 0 through the whole reset
   * - tile, register-file gate not forced open in reset
     - register-file contents after reset are not defined
   * - tile (control), the status crossing's ring side deaf to ``rst_n``
       (``u_src_reset_sync.q`` stuck at 1)
     - a copy in flight when ``rst_n`` falls may still land instead of
       being dropped; it was taken at most a few cycles before the reset,
       within the 16-cycle age rule, and the first copy after the reset
       replaces it
   * - top, status copy captured on the inverted condition (tile 3)
     - the copy is newer than usual, which the 16-cycle age rule allows
   * - top, tile 8's status crossing: the clk side's copy of the ring reset
       not cleared by ``rst_n`` (``u_dst_reset_sync`` reset stuck at 1)
     - after ``rst_n`` the clk side may start its first copy two ``clk``
       cycles sooner, which the age rule allows
   * - top, first stage of the ``ring_rst_n`` synchroniser stuck at 1
     - the ring domain leaves its reset one ``ring_clk`` edge sooner; a
       packet within the 11-cycle wake-up may be served or turned away
       either way, and from edge 12 on every packet is served. Only the
       synchroniser's margin against metastability is lost, which no
       simulation models
   * - top (control), tile 14's copy of the ring reset stuck at 1
     - node 16 and tiles 0 to 13, which every packet passes first, leave
       the reset at the same edge as before, so a packet's beat 0 reaches
       tile 14 at least 15 edges after node 16 could first take it. By
       then a copy taken after the reset has crossed in the unmutated tile
       too (node 16 serves from edge 10 in the bench's ``ring_reset``
       run), and the mutant's handshake, never reset, has kept its copy
       fresh throughout, so both serve the same value

Checks of the layouts
---------------------

These run outside CI, in ``make signoff``, on the final databases and
netlists. Each has a self-test that gives it a bad input and must see it fail.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it checks
   * - ``scan-final-tile``, ``scan-final-top``
     - ``scripts/scan_shift.py`` traces every chain of the final netlist
       through buffers, inverters and the tile hierarchy, then shifts a
       random pattern through it in Verilator with both clocks on one
       waveform and ``scan_en`` high. The pattern must come out after
       exactly the traced number of flip-flops, with the traced polarity,
       and the counts must match the stitch lists. At the top each of chains
       0 to 7 must pass all 16 tiles once, in ring order. The simulation has
       no delays, so lockup timing is left to the shift mode's timing.
   * - ``flat-timing``
     - ``scripts/spef_stitch.py`` joins the top's SPEF and the tile's, once
       per instance, into one flat SPEF; ``scripts/flat_timing.py`` then
       times the top with all 16 tiles expanded, in ``func`` and ``shift`` at
       SS and FF, one corner per OpenSTA session. It reports setup and hold,
       the paths that cross a tile boundary, each tile's inside paths, and
       the clock arrival at every register clock pin (skew and insertion
       delay, flop to flop). It fails on negative slack, a missing input or
       an unannotated driver. OpenSTA passes no clock through a clock gate
       whose test enable is held at 1, so in ``shift`` the gated registers
       are not timed by this run.
   * - ``physical-tile``, ``physical-top``
     - ``scripts/physical_report.tcl``: the keep-out holds no cell and no
       wire or via on M1 to M5, utilisation, and the Vt mix of each level's
       own cells.
   * - ``check-ir-sum``
     - ``scripts/ir_sum.py`` adds the tile's and the top's worst static drop
       per rail from their sign-off reports and fails above 3%, or when a
       level was fed over all its pins instead of its feed points.
   * - ``check-xprop``
     - the four-state reset simulation in Icarus: no control output is
       unknown after reset.
