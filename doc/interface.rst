Markdorf-SCT interface
======================

This page gives everything that is seen at the ports of ``sct_top`` and
``sct_tile`` and in the ring registers. The testbenches are written from it.
Arithmetic is over the Mersenne-31 field, p = 2^31 - 1, and every value that
the block produces is canonical (0 to p - 1). ``ENTRIES`` is the number of
entries of each table held by one tile (32 in this build), and E, T, N and G
are defined in the specification (Function).

Cycles are counted in rising edges of ``clk``. "Sampled at edge k" means that
the input is stable before edge k and the block acts on it at that edge. An
output "from edge k" changes at edge k and is stable in the cycle after it.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - south
     - core reset, active low, asynchronous at the port
   * - ``ring_clk``
     - in
     - south
     - ring clock, 250 MHz, unrelated to ``clk``
   * - ``ring_rst_n``
     - in
     - south
     - ring reset, active low, asynchronous at the port
   * - ``lki_valid``
     - in
     - west
     - link input beat valid
   * - ``lki_ready``
     - out
     - west
     - link input beat accepted when high together with ``lki_valid``
   * - ``lki_last``
     - in
     - west
     - last beat of a frame
   * - ``lki_data[255:0]``
     - in
     - west
     - beat data, eight 32-bit lanes, lane i in bits 32i+31 to 32i
   * - ``lko_valid``
     - out
     - west
     - link output beat valid
   * - ``lko_ready``
     - in
     - west
     - link output beat accepted when high together with ``lko_valid``
   * - ``lko_last``
     - out
     - west
     - last beat of a frame
   * - ``lko_data[255:0]``
     - out
     - west
     - beat data
   * - ``chl_valid``
     - in
     - south
     - challenge valid, one cycle per challenge
   * - ``chl_tag[7:0]``
     - in
     - south
     - tag of the job that the challenge is for
   * - ``chl_data[30:0]``
     - in
     - south
     - the challenge c
   * - ``rsum_valid``
     - out
     - south
     - round sum valid, a one-cycle pulse
   * - ``rsum_tag[7:0]``
     - out
     - south
     - job tag
   * - ``rsum_round[3:0]``
     - out
     - south
     - round number, 0 for the first local round
   * - ``rsum_e0[30:0]``
     - out
     - south
     - g(0), the round polynomial at zero
   * - ``rsum_e2[30:0]``
     - out
     - south
     - the leading coefficient of the round polynomial
   * - ``ring_in_valid``
     - in
     - south
     - ring beat valid (``ring_clk``)
   * - ``ring_in_data[7:0]``
     - in
     - south
     - ring beat
   * - ``ring_out_valid``
     - out
     - south
     - ring beat valid (``ring_clk``)
   * - ``ring_out_data[7:0]``
     - out
     - south
     - ring beat
   * - ``scan_en``
     - in
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in[11:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[11:0]``
     - out
     - south
     - scan chain outputs, low until scan is inserted

Every output except ``ring_out_*`` and ``scan_out`` comes straight from a
``clk`` register. ``ring_out_*`` come from ``ring_clk`` registers.

Link frames
-----------

A frame is one header beat followed by zero or more data beats. The beat that
carries ``lki_last`` (or ``lko_last``) ends the frame. A beat moves when valid
and ready are both high at a rising edge of ``clk``. ``lki_ready`` may be low
for any number of cycles; outside reset, it is low only while a job load or
merge holds the buffer. ``lko_valid`` may be low between beats of one
frame. Once ``lko_valid`` is high it stays high, with the beat unchanged,
until the beat is accepted.

The header fields sit in bits 95:0 of the header beat. Bits 255:96 and the
reserved bits are zero on output and ignored on input. DATA frames carry zero
in n and g.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 31:0
     - marker
     - ``32'h5343_5431``
   * - 39:32
     - opcode
     - see the opcode table
   * - 47:40
     - tag
     - the job or request tag
   * - 55:48
     - address
     - first buffer word (0 to 255)
   * - 56 to 64
     - length
     - number of data beats (bits 64:56, 1 to 256); not read for RUN
   * - 67:65
     - reserved
     - zero
   * - 71:68
     - n
     - RUN: log2 of the table size N
   * - 73:72
     - g
     - RUN: log2 of the group size G
   * - 95:74
     - reserved
     - zero

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - opcode
     - direction
     - action
   * - ``8'h01`` WRITE
     - in
     - the length data beats are written to words address to address + length - 1
   * - ``8'h02`` READ
     - in
     - header only; the block answers with a DATA frame of words address to address + length - 1
   * - ``8'h03`` RUN
     - in
     - header only; queues a job on the tables at address (see Jobs)
   * - ``8'h81`` DATA
     - out
     - the answer to a READ: its tag, address and length, then the words
   * - ``8'h82`` MERGED
     - out
     - the merged tables of a finished job (see Jobs)

Header check
~~~~~~~~~~~~

A header passes its check when the marker is right and the opcode is WRITE,
READ or RUN. A beat that is parsed as a header and fails the check sets
``HEADER`` (wrong marker) or ``OPCODE`` (right marker, other opcode), and the
parser drops it and every beat after it up to and including the next beat
with ``lki_last``, which is the header itself when it carries ``lki_last``.
A header that passes the check is then checked for its fields, in this order,
and a failing frame is dropped the same way. Only the first failing check
sets its bit.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - condition
     - error bit
     - frames
   * - n = 0 or n > log2(16 x ``ENTRIES``), or g > n
     - ``SIZE``
     - RUN
   * - length = 0, or address + length > 256
     - ``RANGE``
     - WRITE, READ
   * - address + 2N/G > 256
     - ``RANGE``
     - RUN
   * - ``lki_last`` low on the header
     - ``LENGTH``
     - READ, RUN
   * - ``lki_last`` high on the header
     - ``LENGTH``
     - WRITE
   * - words overlap the range of a job that holds a job slot
     - ``CONFLICT``
     - WRITE
   * - the READ queue or both job slots are full
     - ``OVERFLOW``
     - READ, RUN

A WRITE whose ``lki_last`` comes on another data beat than the last one that
its length gives sets ``LENGTH``. If it comes early, the words received so far
stay written. If it comes late, the words past the length are dropped up to
and including the beat with ``lki_last``.

After ``rst_n``, the parser starts in a search state. In that state a beat
that passes the header check is taken as a header, and any other beat is
dropped without an error. A dropped beat with ``lki_last`` also ends the
search, so the next beat is parsed as a header. A data beat that happens to
hold a valid header is therefore taken as one.

Data lanes
~~~~~~~~~~

A field element fills a 32-bit lane with bit 31 at zero. A table of N entries
in the buffer uses the first G lanes of each of N/G consecutive words. Entry k
of a table at word w0 sits in word w0 + k / G, lane k mod G, and lanes G to 7
are not read. When a job loads a lane that is not canonical (bit 31 set, or
the lane equal to p), the entry is reduced mod p and ``NONCANON`` is set. The
buffer itself stores what was written, so READ returns it unchanged.

Jobs
~~~~

A RUN header starts a job on two tables of N = 2^n entries in groups of
G = 2^g lanes: table A at words address to address + N/G - 1, and table B in
the N/G words that follow. The tag identifies the job on ``rsum_`` and
``chl_``. The job's range is address to address + 2N/G - 1.

The block has two job slots. A RUN takes a free slot and holds it until the
last beat of its MERGED frame has been accepted on ``lko_``. While a slot is
held, a WRITE that overlaps its range is dropped with ``CONFLICT``. A RUN or
WRITE header accepted at the edge at which the last beat of a MERGED frame is
accepted finds the slot and its range free. Ranges of
two jobs may overlap each other. Jobs run one at a time, in the order of their
RUN headers. A queued job starts loading as soon as the previous job's merge
words are written, whether or not that job's MERGED frame has been accepted,
and its own merge words are written only after the previous MERGED frame has
been accepted. WRITE and READ frames go on while a job waits or runs.

A job runs as follows, with T = max(1, N / ``ENTRIES``) tiles and E = N / T
entries per tile.

1. Load. Both tables are copied from the buffer into tiles 0 to T - 1; tile t
   holds entries tE to (t + 1)E - 1.
2. Rounds r = 0 to log2(E) - 1. The block sends one round sum on ``rsum_``
   with the job's tag and ``rsum_round`` = r, then waits for a challenge with
   that tag. In round r each tile holds E / 2^r entries of each table. With
   pair j made of entries 2j and 2j + 1 of the current table, the round sum
   over all active tiles is

   - e0 = sum of a[2j] b[2j]
   - e2 = sum of (a[2j+1] - a[2j]) (b[2j+1] - b[2j])

   and the fold with challenge c writes a[j] = a[2j] + c (a[2j+1] - a[2j]),
   and b[j] alike, all mod p.
3. Merge. The last entry of A and of B in each tile forms a merged table of T
   entries. Merged table A is written to words address to address + W - 1,
   with W = ceil(T / 8), tile t in word address + t / 8, lane t mod 8. Merged
   table B follows in the next W words. Lanes with no tile are written as
   zero. The block then sends a MERGED frame, whose header has the job's tag
   and address, length 2W, n = log2 T and g = log2 min(T, 8), followed by the
   2W words. With T = 1 the frame carries the final pair of the sumcheck in
   lane 0 of its two words.

A chip-level job is an ordinary RUN on merged tables that the host has written
into the buffer with G equal to the number of entries per block.

Output frames
~~~~~~~~~~~~~

DATA and MERGED frames leave in the order in which their requests were made.
A READ makes its request when its header is accepted, and a job when its merge
words are written. A job's merge words are written within 54 cycles after its
last challenge is sampled, or after the previous MERGED frame is accepted if
that is later (the design's timing at T = 16, the largest T; fewer cycles at
smaller T). The READ queue holds four requests; a READ header that
finds it full is dropped with ``OVERFLOW``. A READ holds its place in the
queue from its header until the last beat of its DATA frame is accepted; a
READ header accepted at the edge at which the last beat of a DATA frame is
accepted, or at the edge before it, finds that place free. The input side never waits for
``lko_ready``, so two blocks whose links feed each other cannot deadlock.

A READ returns each word as it stands when it is read, which may be after
later frames have been parsed. A WRITE accepted after the READ header may or
may not be seen, and in a held job range the job's merge writes likewise.

Buffer arbitration
~~~~~~~~~~~~~~~~~~

The buffer takes one access a cycle, granted in this fixed order: job load
reads, merge writes, link writes, link reads (for DATA and MERGED frames).
``lki_ready`` is low on a data beat of a WRITE in any cycle in which a load or
merge access is granted. An accepted WRITE beat is in the buffer before any
later frame is parsed, so a RUN or READ that follows a WRITE sees its words. A load of 2N/G words takes the buffer for at most
max(2N/G, 4 x 2N/G / T) cycles, so a link write waits for a bounded time.

Challenges and round sums
-------------------------

``rsum_valid`` is high for one cycle per round, with the tag, round and sums
beside it. No ready is expected.

A challenge is accepted when ``chl_valid`` is high, the running job waits for
its challenge after a round sum, and ``chl_tag`` equals the job's tag. The job
waits from the edge that raises ``rsum_valid``, so a challenge sampled at the
next edge is taken. Any
other challenge is dropped and sets ``CHALLENGE``. An accepted challenge equal to p is
taken as 0 and sets ``NONCANON``. A dropped one sets only ``CHALLENGE``. A challenge presented within four cycles
after ``rst_n`` rises is dropped; whether it sets ``CHALLENGE`` is free.

Latencies, counted at register boundaries:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - cycles
     - required
   * - ``chl_valid`` sampled at edge 1 to every active tile's multiplier operand register
     - 4 (edge 4)
     - at most 4
   * - the last accumulate of a round in any tile to ``rsum_valid``
     - 7
     - at most 7
   * - register-file address register to multiplier input operand register
     - 1
     - 1

Errors
------

The error bits are sticky. They are cleared by ``rst_n`` and by writing ones
to the ERRORS register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set by
   * - 0
     - ``NONCANON``
     - a loaded lane or a challenge that is not canonical
   * - 1
     - ``HEADER``
     - a header with a wrong marker
   * - 2
     - ``OPCODE``
     - a header with an unknown opcode
   * - 3
     - ``SIZE``
     - a RUN with n or g out of range
   * - 4
     - ``RANGE``
     - a frame that runs past word 255, or a length of zero
   * - 5
     - ``LENGTH``
     - ``lki_last`` on the wrong beat
   * - 6
     - ``CONFLICT``
     - a WRITE into a held job range
   * - 7
     - ``OVERFLOW``
     - a READ or RUN header with its queue full
   * - 8
     - ``CHALLENGE``
     - a challenge out of its wait state or with another tag

Ring
----

The ring carries register reads and writes from a host on ``ring_clk``. Its
nodes sit in a chain: ``ring_in`` enters the top's node (node 16), which feeds
tile 0, and so on to tile 15, whose output drives ``ring_out``. Each node
delays the stream by one ``ring_clk`` cycle, so a beat leaves ``ring_out``
17 cycles after it enters.

A packet is six beats with ``ring_in_valid`` high in consecutive cycles. Beats
are counted from the first valid beat after a cycle with ``ring_in_valid``
low, modulo six, so packets may follow each other with no gap. A run of valid
beats that is not a multiple of six leaves its last packet cut, and the cut
packet has no effect, except that a cut write packet that names a busy node
still sets ``RINGDROP``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - beat
     - contents
   * - 0
     - bit 7 write, bit 6 done, bit 5 zero, bits 4:0 node (0 to 15 tiles, 16 top)
   * - 1
     - register address
   * - 2 to 5
     - data bits 7:0, 15:8, 23:16, 31:24

The node named in beat 0, if the done bit is clear, sets the done bit and
carries out the access. A read replaces beats 2 to 5 with the register's value.
A write takes the data from beats 2 to 5 and leaves them in the packet. A
packet that comes out with the done bit clear named no node, or a node that
was busy or in reset.

A write to a register in the ``clk`` domain crosses by handshake and takes
effect within 16 ``ring_clk`` cycles. A node takes one such write at a time. Any
write packet to it that arrives while the previous write is crossing, whatever
register it names, leaves the done bit clear and sets ``RINGDROP`` in the
node's ring-domain status, because the node must decide on beat 0, before it
has seen the address. A write packet whose beat 0 comes 7 or more
``ring_clk`` cycles after beat 5 of the node's last crossing write is taken;
an earlier one is turned away. A read of a
``clk``-domain register returns a copy that is refreshed by handshake and is at
most 16 ``ring_clk`` cycles old.

Top registers (node 16):

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 65

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - read
     - ``32'h5343_0000`` plus ``ENTRIES``
   * - 0x01
     - ERRORS
     - read, write 1 to clear
     - the error bits (``clk`` domain)
   * - 0x02
     - JOBS
     - read
     - jobs whose MERGED frame was sent since ``rst_n``, bits 15:0 (``clk`` domain)
   * - 0x03
     - SCRATCH
     - read, write
     - 32 bits, cleared by ``rst_n`` (``clk`` domain)
   * - 0x04
     - RINGSTAT
     - read, write 1 to clear
     - bit 0 ``RINGDROP``, bit 1 ``XFERDROP`` (ring domain)

Tile registers (nodes 0 to 15):

.. list-table::
   :header-rows: 1
   :widths: 10 15 10 65

   * - address
     - name
     - access
     - contents
   * - 0x00
     - STATUS
     - read
     - bits 2:0 state: 0 idle, 1 load, 2 evaluation, 3 wait, 4 fold (``clk`` domain)
   * - 0x01
     - PASSES
     - read
     - evaluation and fold passes finished since ``rst_n``, bits 15:0 (``clk`` domain)
   * - 0x04
     - RINGSTAT
     - read, write 1 to clear
     - bit 0 ``RINGDROP``, bit 1 ``XFERDROP`` (ring domain)

Other addresses read as zero, and writes to them or to read-only registers are
ignored but still set the done bit. Bits above the named fields read as zero,
and writes to them are ignored.

Resets
------

Both resets are asynchronous at the top's ports, active low, and must be held
low for at least 64 ns, which is 64 ``clk`` cycles and 16 ``ring_clk``
cycles. Each is synchronised in its own domain and then distributed by
registers, so the logic behind it enters reset within 4 cycles of its clock
after the port falls and leaves it within 4 cycles after the port rises.

``rst_n`` alone clears all ``clk``-domain control state: the parser (which
enters its search state), both job slots and the queues, the sequencer, the
tiles' pipelines and passes, the error bits, JOBS and SCRATCH. The buffer, the
tiles' register files and pipeline data are not cleared. While the logic is in
reset, ``lki_ready``, ``lko_valid`` and ``rsum_valid`` are low, and no
challenge is taken. A frame cut by the reset is lost, on both links. Of a
WRITE or a merge cut by ``rst_n``, each word may or may not have been
written.

While the ``clk`` domain is in reset, and until its first fresh copy has
crossed, ring reads of ERRORS, JOBS and SCRATCH return zero. While the ``clk``
domain is in reset, node 16 turns away every write packet, RINGSTAT included,
without setting ``RINGDROP``; reads are served. A write taken at beat 0 that
cannot start to cross because the ``clk`` domain is in reset is dropped with
``XFERDROP``. The tiles'
STATUS and PASSES keep their last copy until a fresh one crosses.

``ring_rst_n`` alone clears the ring nodes and their RINGSTAT bits. Beats that
enter while the ring is in reset are lost, and ``ring_out_valid`` is low. The
nodes count beats through the reset, so a host that keeps its framing needs no
gap, and ``ring_out`` restarts at a beat 0. After ``ring_rst_n`` rises, a node
turns every packet away until a register copy taken after the rise has
crossed, so a packet that starts within 11 ``ring_clk`` cycles after the rise
may be lost or turned away. While ``rst_n`` holds the ``clk`` domain in reset,
node 16 serves packets after that time, but the tiles turn them away until
their first copy after the ``clk`` domain's reset has crossed.

Either reset also clears both halves of every handshake between the two
domains. A write or a register copy that is crossing is then dropped, never
repeated, and the ring side sets ``XFERDROP`` if the write was not yet applied
(unless the ring domain is itself in reset). A dropped copy is simply sent
again. Both clocks must run while either reset is asserted. After that the
core does not need ``ring_clk``.

Tile ports
----------

The tile's inputs are registered at its boundary. ``rst_n`` and
``ring_rst_n`` arrive already synchronised and are sampled synchronously. The
tile is idle, and takes a command or load word, from the fourth edge at which
``rst_n`` is sampled high. Whether an input sampled at one of the first three
such edges is taken is free.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``, ``ring_clk``
     - in
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - synchronous resets, active low
   * - ``cmd_valid``
     - in
     - command valid
   * - ``cmd_op[1:0]``
     - in
     - 0 EVAL, 1 MERGE; other values are ignored
   * - ``cmd_pairs[4:0]``
     - in
     - EVAL: pairs per table in this round, M (1 to ``ENTRIES`` / 2)
   * - ``chl_valid``
     - in
     - challenge valid
   * - ``chl_data[30:0]``
     - in
     - challenge c, canonical
   * - ``ld_valid``
     - in
     - load word valid
   * - ``ld_table``
     - in
     - 0 table A, 1 table B
   * - ``ld_slot[4:0]``
     - in
     - slot of lane 0
   * - ``ld_lanes[1:0]``
     - in
     - log2 of the number of lanes to write (1, 2, 4 or 8)
   * - ``ld_data[247:0]``
     - in
     - eight canonical 31-bit lanes, lane i in bits 31i+30 to 31i
   * - ``ps_e0[30:0]``
     - out
     - partial e0, or entry 0 of A after MERGE
   * - ``ps_e2[30:0]``
     - out
     - partial e2, or entry 0 of B after MERGE
   * - ``ring_id[3:0]``
     - in
     - this tile's node number, tied at the top
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ring stream from the previous node
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ring stream to the next node, registered
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs, low until scan is inserted

``ps_e0`` and ``ps_e2`` come straight from registers.

Tile commands
~~~~~~~~~~~~~

The tile holds tables A and B in slots 0 to ``ENTRIES`` - 1 each. It is idle
after reset. Its states are idle, load (while load writes are pending),
evaluation, wait and fold. A command or load word sampled in any state other
than idle is ignored, and so is a challenge sampled in any state other than
wait. A command and a load word sampled at the same edge in the idle state:
the command is taken and the load word is ignored. A command with
``cmd_op`` 2 or 3 is ignored and does not block a load word at the same edge.

LOAD, ``ld_valid`` sampled at edge k. Lane i (i below 2^``ld_lanes``) is
written to slot ``ld_slot`` + i of the table, lanes 2i and 2i + 1 at edge
k + 1 + i. All lanes are written by edge k + 4. The next ``ld_valid`` may be
sampled at edge k + 4, and a command at edge k + 4.

EVAL, sampled at edge k with M = ``cmd_pairs``. Pair j is read at edge
k + 2 + j (address register at k + 1 + j) and accumulated at edge k + 7 + j.
The accumulators start from zero. ``ps_e0`` and ``ps_e2`` hold the tile's e0
and e2 from edge k + 7 + M until the next EVAL or MERGE changes them. The tile then reads pairs 0 and 1 ahead for the fold and stops
its datapath clock. It is in the wait state from edge k + 8 + M.

Challenge, ``chl_valid`` sampled at edge X in the wait state. c enters the
multiplier operand registers with pair 0 at edge X + 1, pair j at X + 1 + j,
and the folded a[j] and b[j] are written at edge X + 6 + j. The last write is at
edge X + 5 + M, and the tile is idle from edge X + 6 + M. A command may be
sampled at edge X + 6 + M.

MERGE, sampled at edge k in the idle state. ``ps_e0`` shows slot 0 of A and
``ps_e2`` slot 0 of B as they were at edge k, from edge k + 1 until the next
EVAL or MERGE. Later writes to slot 0 do not change them.

A read of a slot and a write to it at the same edge returns the old value.
Within a pass a slot is never read after it has been written, because pair j
writes slot j after slots 2j and 2j + 1 have been read.

Tile clocking
~~~~~~~~~~~~~

Each register-file entry has its own clock gate, open only at the edges that
write it. The datapath is clocked through gates that are closed in the idle
and wait states. ``chl_valid`` in the wait state opens them for edge X + 1, so
the challenge reaches the multipliers with no command from the top. While
``rst_n`` is low every gate is open.
