Markdorf-SCT design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was changed before the RTL was written. The last column names the
testbench run, simulation or sign-off run that keeps the case covered.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - The datapath clock gate was shut during ``rst_n``, so gated pipeline
       valid bits kept their power-up or scan value. The first job's load
       then met a stale fold write to slot 0, and the first round's e0 was
       wrong.
     - high
     - Every clock-gate enable is forced on while ``rst_n`` is asserted, the
       valid bits run on the ungated clock, and the minimum reset length
       covers the tile pipeline.
     - Four-state check ``scripts/xprop.sh`` (run by ``make check``, with
       a self-test). Bench runs ``+test=reset`` of both benches, which
       start a job in the first cycles after each reset. Gate-level
       simulation from random and all-ones starts is signoff's
       ``gatesim``, not run yet.
   * - DR-2
     - A WRITE cut by ``rst_n`` after 20 beats left beat 21 to be parsed as a
       header. Data could decode as RUN or WRITE, so the link never found
       the frame boundaries again. An unknown opcode with data beats did the
       same.
     - high
     - ``lki_last`` and ``lko_last`` mark frame ends, headers carry a fixed
       marker, a failed header is dropped through the next last beat, and
       the parser searches for a good header after reset.
     - Top bench runs ``+case=err_header,err_opcode,...`` and
       ``+case=...,search``, and ``+test=reset +reset=clk``.
   * - DR-3
     - A toggle handshake idled at 1 on both sides. ``rst_n`` alone cleared
       the ``clk`` side, which then saw a new request and repeated the last
       ring write. ``ring_rst_n`` alone wrote zeros.
     - high
     - Four-phase handshake idling at zero. A reset of either domain clears
       both halves, and a transfer in flight is dropped and reported in
       ``XFERDROP``.
     - Top bench runs ``+test=reset`` with ``+reset=clk``, ``ring`` and
       ``both``, which sweep each reset across every cycle of a SCRATCH
       write crossing and access the block in the first cycle after it;
       tile bench runs ``+test=ringreset``.
   * - DR-4
     - With ``ENTRIES`` = 16, a RUN with n = 9 needed 32 tiles, the tile
       index wrapped and the round sums were wrong with no error. n = 0 had
       no meaning.
     - high
     - The header check rejects n outside 1 to log2(16 x ``ENTRIES``) and
       g > n with ``SIZE``, and a table that runs past the buffer with
       ``RANGE``.
     - Top bench run ``+case=err_size`` and ``err_range``.
   * - DR-5
     - A merge with T = 2 filled only part of a word. The SRAM has no write
       mask, so a peer block's merged table could not go into the rest of
       that word, and a chip-level RUN read zeros as entries.
     - high
     - A table in the buffer uses the first G lanes of each word, with G
       from the RUN header. A merged table with T < 8 sits in lanes 0 to
       T - 1 of one word.
     - Top bench run ``+case=chip_t1,chip_t2,chip_t4,chip_t16``.
   * - DR-6
     - A RUN with N = 16 (T = 1) sent four words to tile 0 on consecutive
       cycles, while a tile writes one word in four cycles. Entries were
       lost.
     - high
     - A tile takes at most one word every four cycles. The loader streams
       one word a cycle only when four or more tiles are loading.
     - Top bench run ``+case=sizes``.
   * - DR-7
     - After a full job the gated tiles kept non-zero accumulators. A next
       job with T = 2 added 14 stale ``ps_`` values to its round sums. The
       merge also had no path from slot 0 to ``ps_``.
     - high
     - The top masks the tree inputs by the active set, and by a one-hot
       select for the merge. The tile has a ``ps_`` multiplexer for slot 0,
       and its accumulators clear at each evaluation pass.
     - Top bench run ``+case=queued,slot_order,mixed``.
   * - DR-8
     - In the last round each tile folds one pair, whose write lands at t7.
       A merge issued right after read the unfolded slot 0, so the final
       pair was wrong.
     - high
     - The sequencer starts an evaluation pass or the merge only after the
       fold's last write-back has landed.
     - Every top bench job checks its MERGED frame bit-exactly. RTL
       assertions in ``sct_tile`` hold that no slot is read while its
       fold write is pending (``make check-assertions``).
   * - DR-9
     - With two RUNs queued, the controller could not tell the second job's
       round sums from those of a chip-level job, and a challenge meant for
       another job was accepted.
     - medium
     - ``rsum_`` carries the tag and round number and ``chl_`` carries the
       tag. A challenge with another tag is dropped with ``CHALLENGE``. RUNs
       run in arrival order.
     - Top bench runs ``+case=queued,...`` and
       ``+case=...,err_challenge,...``.
   * - DR-10
     - The plan counted port, spine root, spine tap and tile challenge
       register as the 4 stages, but c reaches the multipliers through the
       t2 operand register, at stage 5.
     - high
     - The spine tap is removed. The root drives every tile's challenge
       input register directly, so the stages are port, root, tile input
       and operand register.
     - RTL assertions of the challenge path (port to tile input in two
       edges, tile input to multiplier operand in one), run with both
       benches by ``make check-assertions``; the tile bench's fold
       timing. Signed-off timing of the root-to-tile paths is not run
       yet.
   * - DR-11
     - The top's skew budget was taken at the tile clock pins, so the tile's
       own insertion delay (about 85 to 150 ps) became skew between top and
       tile flip-flops. That gave about -40 ps of hold at FF on top-to-tile
       inputs and little setup margin on ``ps_`` into the first tree level.
     - high
     - The top's clock tree is balanced to the tiles' flip-flops using the
       insertion delay from the tile's views, and skew is measured flop to
       flop in a flat run.
     - Flat timing of the whole block in both modes at SS and FF, and its
       skew report (``make flat-timing``). On route-1 of the top the tiles'
       flip-flops are 92 ps later than the top's on average at SS (means 658
       and 566 ps): one leaf drove four tiles over long wires, so the slew at
       a tile's clock pin reached 156 ps and the tile's own tree ran slower
       than its view says. The second top gives each tile clock pin a buffer
       of its own and, after the tree, adds delay at the root of the early
       side until the tiles' flip-flops (pin arrival plus the view's
       insertion) and the top's registers agree within 12 ps at SS
       (``flow/sct_top/clock_balance.tcl``; cts-5: -6.5 ps on clk). Flat
       runs from final-3 to final-21 read the tiles' flip-flops 42.7 to
       45.0 ps after the top's registers (final-21: 45.0 ps, means of the
       early arrivals at SS): the views that the balance step read had no
       wires (``flow/sct_tile/views.tcl`` extracted them but the timer
       never read them), so their insertion was short. With the views
       written from the routed wires (commit ``a2fd499``), a rebuild's tree
       puts them -4.2 ps apart at SS on placement parasitics
       (rebuild-cts), but that rebuild was not routed. The signed-off top
       (final-20 and final-21) passes setup and hold with this offset; the
       flat run reads it as -33.9 ps on input-port budgets that the SDC
       places at the mean clock arrival. Still open.
   * - DR-12
     - With point feeds at the bumps the top's drop reached about 1.7 to
       2.2%, above a 2% share, while the tile used about 0.2% of its 1%. The
       drop along the tile's M6 straps between the top's via stacks was seen
       by neither level.
     - medium
     - Shares of 0.5% for the tile and 2.5% for the top. Bumps are modelled
       as the strap points under their pads, M8 and M9 straps are at most
       20 um apart over the tiles, and the tile is fed only at the via-stack
       points.
     - Sign-off IR analysis at both levels with those sources
       (``scripts/power_sources.py`` writes them from the top's grid), and
       ``scripts/ir_sum.py``, which adds the two drops per rail. The tile,
       fed at the via stacks of its worst placement, drops 0.219% (VDD) and
       0.231% (VSS) (run signoff-1 of the tile); the top, fed at the bumps'
       strap points, 2.26% and 2.91%. The sum on VSS, 3.14%, misses the 3%
       limit. The second top carries each rail on M8 and M9 every 10 um
       instead of 20: the whole sign-off runs of final-19 to final-21 read
       1.41% (VDD) and 1.91% (VSS) at the top, and ``make check-ir-sum``
       adds the tile's (signoff-3 and signoff-4: 0.223% and 0.231%) to
       1.63% and 2.14%, within 3%. Closed.
   * - DR-13
     - The top's 12 scan ports put about 6,900 flip-flops on each
       tile-threaded chain and about 1,000 on each of the top's own four,
       against a reading of "four at the top" as four chains in total.
     - low
     - No change. The requirement is read as each level's own chains. The
       specification states the shift time (about 69 us a load), and
       splitting by tile is left to chip-level compression.
     - ``scripts/scan_shift.py`` flushes every chain: on the tile's final
       netlist, eight chains of 439 and 434 flip-flops; on the top's final
       netlist with the tile's in all 16 instances, seven chains of 7,024
       and one of 6,944 through the tiles, and four of 1,404 of the top's
       own flip-flops.
   * - DR-14
     - The 30 tree adders alone are about 10,500 cells, so the top's own
       logic is likely nearer 20,000 cells than 13,000.
     - low
     - No change now. The top's cells are counted at the first synthesis,
       and the planned size is corrected if needed.
     - The first synthesis of the top: 31,107 cells of its own logic,
       above both figures (``runs/top_synthesis.rst``).

Later cases
-----------

These cases were worked through against the design after the fixes above.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 32 23

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - R2-1
     - The fold command could not reach a gated tile two cycles before its
       challenge. With the port at edge 1, the root at edge 2, the tile input
       at edge 3 and the operand at edge 4, there is no time for a registered
       command.
     - high
     - Fixed. After its evaluation pass the tile reads fold pairs 0 and 1
       ahead and stops its datapath clock. The accepted challenge opens the
       tile's gates locally for the next edge, so no command is needed.
     - Tile bench fold timing, the challenge assertions (``make
       check-assertions``), and the top bench's workload run, which
       prints ``FIGURE pair_cycles 1.000``.
   * - R2-2
     - Merge writes and link writes could overwrite the tables of jobs that
       had not run yet.
     - high
     - Fixed. The merge is written into the job's own range. A job holds its
       range from its RUN header until its MERGED frame has been sent, and an
       overlapping WRITE is dropped with ``CONFLICT``.
     - Top bench run ``+case=err_conflict,...``.
   * - R2-3
     - Two blocks whose links feed each other could deadlock, because the
       link input waited for the link output.
     - high
     - Fixed. The input side never waits for ``lko_ready``. READ requests
       queue up to four deep and RUN headers take one of two job slots. A
       header that finds its queue full is dropped with ``OVERFLOW``.
     - Top bench runs ``+case=...,err_overflow,...`` and
       ``+case=queued,slot_order,mixed``, which hold ``lko_ready`` low
       while READs and RUNs arrive.
   * - R2-4
     - The clock insertion delay was said to be missing from the round-sum
       output budget.
     - medium
     - Not a fault of these constraints. Port budgets count from the mean
       clock arrival at the block's registers, so the insertion delay
       cancels out of the 550 ps budget. The chip's clock latency to the
       block is for chip integration to balance, as stated in Markdorf-SCT
       integration notes (Clocks).
     - Sign-off timing of the ``rsum_`` ports after the top's clock tree,
       not run yet.
   * - R2-5
     - A core reset could change handshake data while the ring domain was
       still capturing it.
     - medium
     - Fixed. The data registers of a crossing are not reset and are loaded
       only when a request starts, and no new request starts until both
       halves are back at zero. A reset can only drop the transfer.
     - Top bench runs ``+test=reset`` (``clk``, ``ring``, ``both``),
       which assert each reset in each cycle of a SCRATCH write crossing
       and check that no write repeats or is lost without ``XFERDROP``.
