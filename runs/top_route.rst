Top clock tree and routing
==========================

Clock tree
----------

The top's tree is built by the flow on place-8 (``make top-cts``) with three
hooks. Before the tree, the SRAMs' clock pins leave the clock net: the tree
builder puts every macro on one macro tree and balances it by the insertion
delay of its view, and the SRAM's view has none, so it would have been
clocked with the tile pins, about 235 ps ahead of the registers around it.
After the tree, each SRAM joins the nearest leaf net that clocks ungated
flip-flops::

   [INFO FLW-0957] SRAM buffer/g_slice\[0\].slice/macro clocked from clknet_leaf_24_clk_regs, 21.9 um away
   [INFO FLW-0957] SRAM buffer/g_slice\[1\].slice/macro clocked from clknet_leaf_62_clk_regs, 9.2 um away
   [INFO FLW-0958] Ring clock: 1 delay buffers, 8.6 ps below the core clock at SS
   [INFO FLW-0959] Mean register arrival of clk at slow: 612.7 ps

The tiles' clock pins arrive at about 350 ps at SS and their flip-flops,
with the 235 ps of the tile's own tree, near the top's registers (550 to
650 ps), which is DR-11's balance to the tiles' flip-flops.

The first try stopped in the hook on an odb call, and the second chose leaf
nets 200 to 350 um from the SRAMs, because only plain ``DFF`` cells were
taken as sinks while the top's flops are ``SDFH`` scan cells. Both were
mended before a tree was kept. The third found -861 ps of setup on the SE
pins: the flow SDC timed ``scan_en``, which reaches every scan flop of the
top and the 16 tiles, against the 1 ns clock. It now gets the shift budget
(7 ns of the 10 ns period) with ``set_max_delay``, and the kept tree read::

   [INFO FLW-0966] Before repair: setup -99.7 ps (slow), hold -111.3 ps (fast)
   [INFO RSZ-0032] Inserted 6185 hold buffers.
   [INFO FLW-0967] After repair: setup -0.4 ps (slow), hold 2.0 ps (fast)

The stage report reads the sign-off SDCs afresh and found -9.6 ps of hold on
the link inputs in ``func`` (the mean arrival that places the port budgets
had moved with the hold buffers) and -45 ps in ``shift`` on the ring node's
handshake and reset synchronisers, whose paths between clk and ring_clk the
functional SDC leaves without a hold check.

Global route
------------

The tiles' abstracts block M1 to M6, so horizontal wiring at the top has
only the spine, the south band and the channels. With the platform's 25%
reserve on every layer, rip-up left overflow in the spine's centre, where
the sixteen tiles' partial sums meet the adder tree:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - overflow after 5 / 10 / 25 rounds
     - end
   * - grt-1
     - none
     - 14,473 / 3,910 / 271
     - stopped at round 27, not converging
   * - grt-2
     - region adjustment of 0.10 on the spine
     - 27,336 at 5
     - stopped: a region adjustment takes tracks away
   * - grt-3
     - 15% reserve on M2, M4 and M6
     - 10,970 / 165 / -
     - no overflow

grt-3's final report::

   M2             2249806        323782           14.39%             0 /  0 /  0
   M4             2069440        341478           16.50%             0 /  0 /  0
   M6             1391154        209457           15.06%             0 /  0 /  0
   M7             1266222         49369            3.90%             0 /  0 /  0

Before its repair, grt-3 reads the flow SDC again against the built tree and
restores the hold checks between the clocks. Repair on global-route
parasitics then met -1,089 ps of setup on the ``ld_`` broadcast into tile 15
(the routed wires are on M2 to M4 across the die) and took it to -7.1 ps
with 1,239 buffers, and hold repair closed hold, but the final check read::

   [INFO FLW-0970] Global route: setup WNS -57.3 ps (slow), hold WNS -9.3 ps (fast), -9.3 ps with the checks between the clocks
   [ERROR FLW-0971] Timing is too far from closure to start detailed routing

The gate stopped the stage without writing its database. Part of the hold
repair had gone to the lockup latches between the tiles: against the 1 ns
clk of the flow SDC their falling-edge launch meets a clk edge, which never
happens in shift, so those latches are now left out of the restored hold
checks. The gate now reports and writes the database (grt-4), and the ECO
stage repairs on the extracted wires.

grt-4 ran with the latches left out and the gate reporting. It repeated
grt-3's global route to the last overflow figure, and its repair ended::

   [INFO FLW-0970] Global route: setup WNS -49.7 ps (slow), hold WNS 3.0 ps (fast), 3.0 ps with the checks between the clocks

The stage report, with the sign-off SDCs read afresh, agrees: ``func``
setup -49.7 ps (TNS -975 ps) and hold +3.0 ps, ``shift`` hold +3.0 ps. The
worst setup paths run from the sequencer's ``timer`` into the enables of
the round-sum registers (-49.7 ps), and from tile 15's ``ps_`` outputs into
the adder tree's first level (-42.9 ps). Hold repair had cost setup here:
before it the worst path was -7.1 ps. Register skew at the top is 179 ps at
SS (628 to 808 ps) and 139 ps at FF, tile clock pins left out.

Detailed route and finishing
----------------------------

Detailed routing of grt-4 (route-1 of the top, 12 threads) took 75 minutes
and 20.6 GB. Its markers by pass: 21,803, 4,461, 3,802, 464, 232, 100, 58,
55, 55, 8, then 2 for many passes of the stubborn-tile rounds, and 0 at pass
54. What was left after the first passes lay in the adder tree at the
spine's centre (end-of-line keep-out and shorts among the tree's nets) and
at the edge of ``g_tile[10]``.

The ECO stage extracted the routed wires and read::

   [INFO FLW-0980] ECO input: setup -98.0 ps, hold -30.7 ps, 96 slew and 0 capacitance violations
   [WARNING FLW-0984] ECO: repair of the routed top is switched off (SCT_TOP_ECO_REPAIR); database passed on unchanged

The repair on the routed top (repair, then detailed routing of only the nets
it touched) is written in ``flow/sct_top/eco.tcl`` but has not been run: a
top route took 75 minutes and the sign-off run came first. The final stage
then wrote the GDS with the 16 tiles merged in.

.. list-table::
   :header-rows: 1

   * - figure (stage report, sign-off SDC, extracted)
     - func
     - shift
   * - setup WNS at SS
     - -98.0 ps (TNS -4,016 ps)
     - met
   * - hold WNS at FF
     - -30.7 ps (TNS -568 ps)
     - -30.7 ps
   * - register skew, clk, SS / FF
     - 176 / 136 ps
     -
   * - cells (without fill and taps)
     - 46,429
     -
   * - cell area
     - 6,317 um2
     -

The keep-out holds no cell and no wire or via on M1 to M5
(``make physical-top``), the Vt mix of the top's own cells is 49% LVT, 49%
RVT and 2.0% SLVT, and all 12 scan chains of the final netlist flush
(``make scan-final-top``: 7 x 7,024, 6,944 with 31 lockups, 4 x 1,404).

``make top-views`` then wrote the top's LEF and its Liberty at SS, TT and FF
from the final database, one corner a session with the tile view of the
same corner, and ``make handoff`` collected both levels' views under
``build/handoff/``.

Second top: place-9 to route-2
------------------------------

Route-1 and its sign-off (see :doc:`top_signoff`) sent these changes into a
second top, all committed before its runs:

- the tile's views complete their input pins (``scripts/view_pins.py``):
  each pin's capacitance includes its routed net inside the tile
  (``ld_data[143]`` 0.51 to 4.17 fF, ``clk`` 1.65 to 5.39 fF) and each
  input gets the cells' 320 ps slew limit, so the top's repair sees the
  ``ld_`` broadcast's real load and slew;
- the lockup latches between the tiles on chain 7 are in the RTL, and the
  flow's scan hook checks the 15 hops instead of adding them;
- the flow times and repairs at TT as well as SS and FF;
- M8 and M9 carry each rail every 10 um instead of 20;
- after the tree, ``flow/sct_top/clock_balance.tcl`` and
  ``flow/sct_top/port_balance.tcl`` buffer the tiles' clock pins and the
  isolated clock sinks, balance the tiles' flip-flops with the top's
  registers (DR-11), and move far-off port flip-flops to better leaves.

Synthesis gave the same netlist as before apart from the 15 latches
(``DLLx1``), and place-9 (the floorplan again, for the new grid) ended at
+28.3 ps setup with ideal clocks, 37,379 cells and 6,125 um2.

Clock tree
~~~~~~~~~~

cts-2 asked the tree builder for one tile a leaf
(``-macro_clustering_size 1``); it then clustered the tiles' clock net
into no sinks at all (CTS-0019) and built a one-buffer tree, so the run was
stopped and the tiles get a buffer of their own after the tree instead.
cts-3 stopped in the new hook on a variable that the flow's procedure
scope hid. cts-4 and cts-5 read, at SS on placement parasitics::

   [INFO FLW-0988] A buffer beside each of the 32 tile clock pins
   [INFO FLW-0992] Local buffers for 13 isolated clock sinks
   [INFO FLW-0999] clk: tiles' flip-flops -6.5 ps after the top's registers at SS, 0 delay steps
   [INFO FLW-0999] ring_clk: tiles' flip-flops 11.7 ps after the top's registers at SS, 1 delay steps
   [INFO FLW-0972] clk: 642 port registers, mean 635.7 ps, worst 82.1 ps from it at SS
   [INFO FLW-0973] clk: 30 port registers moved to other leaves; mean 636.8 ps, worst 40.0 ps from it at SS
   [INFO FLW-0972] ring_clk: 88 port registers, mean 621.0 ps, worst 28.1 ps from it at SS

The 13 isolated sinks, each 70 to 150 um from its leaf buffer, are reset
registers that sit beside the tiles (seven ``tile_rst_n`` copies, four
``tile_ring_rst_n`` copies and one ``core_rst_n`` copy) and one lockup latch
between two tiles. The
port-register step was tried first on route-1's tree, where it moved a
clock gate along with the flip-flops and shifted the whole group by 70 ps;
it now moves flip-flops only, onto leaves whose every sink is a flip-flop
behind the same root, and undoes its moves if the worst register does not
improve.

With a 15 ps hold margin (cts-4) the repair after the tree inserted 9,237
hold buffers, and its global route (grt-5) had not converged after 22
rounds. Most of them sit on scan paths between flip-flops of different
leaves (952 chains from ``link_out`` to ``link_out`` alone), so the margin
went back to 5 ps: cts-5 inserted 6,670 and read::

   [INFO FLW-0966] Before repair: setup -15.6 ps (slow), hold -97.0 ps (fast)
   [INFO FLW-0967] After repair: setup 30.4 ps (slow), hold 2.8 ps (fast)

Its stage report, with the sign-off SDC read afresh: setup +22.2 ps and
hold -0.9 ps in ``func``, register skew of clk 123.9 ps at SS (route-1:
176 ps), 46,632 cells and 6,898 um2.

Global route
~~~~~~~~~~~~

The second top is harder to route than the first: the tile views' real pin
loads gave the ``ld_`` broadcast more buffers, and the overflow that is left
sits in the spine's centre (x 180 to 215 um, y 185 to 215 um), where the
tiles' partial sums meet the adder tree. Congested edges by round:

.. list-table::
   :header-rows: 1

   * - try
     - change
     - after 5 / 10 / 15 / 20 / 25 rounds
     - end
   * - grt-6
     - 15% reserve on M2, M4 and M6 (as grt-4)
     - 11,742 / 2,977 / 2,164 / 1,247 / -
     - stopped at round 24, 4 minutes a round
   * - grt-7
     - 5% reserve
     - 10,101 / 383 / 357 / 352 / 141
     - at round 29 the router dropped the double-spacing rule of a clock
       net (GRT-0273) and began its 30 rounds again; stopped
   * - grt-8
     - 5%, overflow allowed after 20 rounds
     - as grt-7
     - began its rounds again twice; stopped
   * - grt-9
     - 5%, no non-default rules on the 50 clock nets, overflow allowed
       after 30 rounds
     - 10,088 / 339 / 309 / 321 / 107
     - 4,090 tracks over capacity (M6 3,997, M4 76), handed to repair and
       detailed routing

grt-9's 30 rounds took 26 minutes. The flow's repair that follows them,
on global-route parasitics, had reached 22,000 of the 48,000 nets of its
first pass (repair_design) after 50 minutes, and each of its steps ends in
an incremental route that allows no overflow, so grt-9 was stopped. The
repair was then moved into the stage's own hook (grt-10), but the flow's
script closes the stage with an incremental route that allows no overflow,
and that stopped it (GRT-0116). With every route of the stage allowing
overflow (grt-11), and then with no repair and no incremental route at all
(grt-12), the flow's antenna pass, which finds nothing in this kit, left
no routes behind it for the parasitics estimate (EST-0005). grt-13 is the
stage as committed: one route of ten rounds (339 congested edges after ten
rounds against 309 after fifteen in grt-9) that allows overflow, the flow's
incremental calls skipped in ``pre_route.tcl``, no antenna pass and no
repair. It took 7 minutes and read::

   [INFO FLW-0970] Global route: setup WNS -318.3 ps (slow), hold WNS -96.7 ps (fast), -96.7 ps with the checks between the clocks
   [WARNING FLW-0971] Timing is far from closure at global route

against +30.4 ps and +2.8 ps on placement parasitics after the tree. The
routes that the spine's centre forces onto detours and onto the lower
layers move both data and clock arrivals that far, so the repair belongs
after global routing; on this top it could not run there in the time that
the session had (the flow's own repair was too slow on global-route
parasitics, and any repair needs an incremental route that the congestion
makes fail). The worst paths, read again in a session of their own that repeats the
route (func SDC with the flow's hold checks, SS for setup, FF for hold)::

   -318.3 ps  challenge/port_data[7] -> challenge/errors[0]
   -299.2 ps  challenge/port_tag[1]  -> sequencer/timer[3]
    -96.7 ps  chl_data[26] (input)   -> challenge/port_data[26] (hold)
    -95.8 ps  scan_en (input)        -> challenge/port_tag[1]   (hold)

The challenge's port registers sit at the south edge beside the ``chl_``
ports (y = 6 um), and their leaf buffer hangs from a level-6 buffer in the
spine (y = 192 um) over a 186 um wire with one repair buffer on it: they
are clocked at 894 ps against 627 ps for the registers that take their
data, which itself crosses 100 um (one wire buffer 310 ps, an ``OR4``
behind it 202 ps). The same late clock costs the hold of their inputs,
whose budgets count from the mean arrival. The tree gave the south band
no branch of its own. The port-register step moved 30 flip-flops between
leaves on placement parasitics, and it does not list which, so whether
these ten were among them is not known from this run. Detailed routing of grt-13 started as route-2, against the
rule of starting it only with timing nearly met, so that the second top's
layout, IR drop, balance and sign-off could be measured at all; its timing
was expected to miss by hundreds of picoseconds until a repair ran on it.

Detailed route
~~~~~~~~~~~~~~

route-2 (12 threads) ended its first pass with 34,352 markers, against
21,803 on route-1, and then came down only slowly: 16,606, 15,561, 11,000,
9,762, 9,227 and 8,984 after the next six passes (route-1 had about 100
after its sixth). It was stopped after 86 minutes, so the second top has no
routed database, no final views and no sign-off run. The congestion that
global routing left in the spine's centre is what the detailed router
could not absorb.

Trial: a wider spine
~~~~~~~~~~~~~~~~~~~~

To see whether the spine's height is what limits the second top, a copy of
the flow with the spine 35 um high instead of 25 (die 454.6 x 398.7 um) was
taken from the same synthesised netlist through floorplan, placement, tree
and global route (exp-spine35, 4 threads, not kept). After its tree it read
+30.2 ps setup and -0.3 ps hold on placement parasitics, with 5,953 hold
buffers and the tiles' flip-flops 11.9 ps before the top's registers; its
global route of ten rounds left 1,168 congested edges (339 in grt-13) and
4,434 tracks over capacity, and read -508.7 ps setup and -240.7 ps hold on
global-route parasitics. The overflow moved from the spine's centre to
x 240 to 270 um, y 90 to 110 um: the crossing of the channel between the
two lower rows with the trunk that carries the south band's ports up to the
spine. A taller spine alone does not make room; the ports' way from the
south band to the spine does.

Trial: channels of 11.9 um
~~~~~~~~~~~~~~~~~~~~~~~~~~

A second copy widened every channel between the tiles from 10.0 to 11.9 um
(the floorplan allows 12), with the spine at 25 um: die 463.975 x 394.3 um
(1.18:1), the same synthesised netlist, floorplan to global route
(exp-ch12, 8 threads, not kept). After its tree it read +29.8 ps setup and
+2.4 ps hold on placement parasitics (6,018 hold buffers), the tiles'
flip-flops 0.2 ps before the top's registers on clk and 8.0 ps before on
ring_clk, and port registers within 42.2 ps of their mean. Its global route
ended with no track over capacity on any layer after 154 seconds, against
about 4,000 tracks on the floorplan of route-2 and on the 35 um spine. On
global-route parasitics it read -279.7 ps setup and -90.6 ps hold, so the
repair after global routing, which the overflow had kept out of route-2,
can run on it. The wider channels are the floorplan that the next top
should start from; they are not committed, because the feed points of both
levels' IR sign-off, and so the tile's signed-off run, follow the tiles'
places and would have to be made again with it.

Third top: channels of 11.9 um
------------------------------

The floorplan of exp-ch12 became the design's (die 463.975 x 394.3 um,
every channel 11.9 um), and the top was built again from its synthesised
netlist with the flow as committed; the feed points of both levels' IR
sign-off were regenerated for it, and the tile's sign-off passed again
with them (signoff-3, :doc:`tile_signoff`).

Placement and tree
~~~~~~~~~~~~~~~~~~

place-10 (8 threads) read +9.8 ps setup after its repair on placement
parasitics, -69.7 ps hold before the tree, 37,491 cells. cts-6 (12
threads) repeated exp-ch12's figures exactly: +29.8 ps setup and +2.4 ps
hold after the repair, 46,100 cells, mean register arrival of clk 633.5 ps
at SS and 394.6 ps at FF, ring_clk 11.4 ps after clk at SS.

Why exp-ch12 read -280 ps at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

exp-ch12's global-route database was read again in a session of its own
(func SDC, global-route parasitics, SS for setup, FF for hold). Of its 152
setup misses, 66 end on the round-sum ports and 80 on registers of the
adder tree (60 of them from the sequencer); of its 763 hold misses, 256 are ``lki_data`` inputs into the link
registers, 201 the SRAM buffer's write data, 31 ``chl_data`` inputs::

   -279.7 ps  tree/rsum_e0[0] -> rsum_e0[0] (output)
   -183.7 ps  sequencer/timer[4] -> tree/rsum_e2[1]
    -90.6 ps  g_tile[6].tile/scan_out[7] -> scan_lockup_tile[6] (hold)
    -77.1 ps  chl_tag[0] (input) -> challenge/port_tag[0] (hold)

- The round-sum registers are in the spine, not in the south band. The
  floorplan puts in the band the cells wired straight to the south ports,
  and an output port is driven by the inverter after the register's QN, so
  only the inverters went there (``tree/_1449_`` at y = 9 um, its register
  at y = 192 um). The 550 ps output budget leaves 420 ps, and the path
  crosses 180 um of wire after the register; on placement parasitics it
  met, on global-route parasitics its unrepaired buffers were too small.
- The challenge's port registers at the south edge are clocked from one
  repair buffer on the clock net (``wire7410``, BUFx16f, five leaves). Its
  net grew from 30.6 fF on placement parasitics to 44.1 fF on the global
  route, and its leaf's delay from 58.6 to 103.6 ps at FF: the port
  registers are clocked 177 ps after the budgets' reference register at FF,
  which is the hold miss on their inputs.
- Wires on the global route carry about twice the capacitance that the
  placement estimate gave the same repair chains (13 to 16 fF a segment
  against 30 to 36 fF), so the repair after the tree does not carry over.

Global route with repair
~~~~~~~~~~~~~~~~~~~~~~~~

grt-14 (12 threads) routed cts-6 with no track over capacity after ten
rounds (155 s), as exp-ch12 did, and then ran the flow's repair on
global-route parasitics, which the overflow had kept out of grt-13:
repair_design in 217 s (381 buffers on 287 nets with slew misses), then
repair_timing in 70 minutes. Setup went from -279.7 ps to -24.0 ps (1,379
cells resized, 53 buffers), and hold from -90.6 ps over 1,088 endpoints to
-26.8 ps with 1,696 hold buffers, most of them on the link inputs
(``lki_data`` into ``link_in``), the challenge inputs and the SRAM write
data. The incremental routes after the repair ended with some congestion
(GRT-0115; the flow writes no figure for them). The stage's own report,
reading the functional SDC afresh (SS setup, FF hold), gives::

   setup  -31.1 ps, TNS -96.1 ps: tree/rsum_tag[4] -> rsum_tag[4] and four
                                  more round-sum outputs
   hold   -23.1 ps, TNS -648.7 ps: chl_tag[5] -> challenge/port_tag[5] and
                                  other challenge inputs
   shift mode: hold -2.4 ps, setup +928.7 ps

The round-sum outputs miss because their registers are in the spine (see
above): 180 um of wire lie between the register and its inverter in the
south band. The lockup latches' hold, -90.6 ps on exp-ch12, was met by
buffers (+5.9 ps and more).

One constant net spans the die: ``cmd_op[1]``, constant 0 since the
sequencer sends only EVAL and MERGE, reaches the 16 tiles from one tie cell
and one BUFx2, and read 1.85 to 3.9 ns of slew at the tiles' pins against
their views' 320 ps. No repair step buffers a constant net. The ECO stage
now gives each load of such a net a tie cell of its own
(``flow/sct_top/tie_spread.tcl``; tried on grt-14's database: 16 ties
within 3 um of their pins, and no slew miss left on the net).

Detailed route
~~~~~~~~~~~~~~

route-3 (12 threads) detailed-routed grt-14 in 90 minutes (5,429 s, 22 GB
at its peak). Its markers fell 25,355, 7,806, 6,910, 1,728, then under
700 from the fifth pass, and the last few in the spine's centre (x 170 to
200 um, y 189 to 216 um) took until pass 22 to clear; it ended with none.
Wire: 1,026,490 um (M2 222,165, M3 277,095, M4 227,493, M5 155,674, M6
123,542, M7 20,519). The ECO stage read it on extracted wires at setup
-87.0 ps, hold -42.8 ps, with 97 slew misses.

ECO
~~~

The ECO stage (``flow/sct_top/eco.tcl``, eco-3, 12 threads) read route-3 on
extracted wires (setup -87.0 ps, hold -42.8 ps, 97 slew misses), gave the 16
loads of ``cmd_op[1]`` their own tie cells, and repaired: repair_design
inserted 61 buffers on 154 nets with slew misses, repair_timing met setup
(+5.3 ps against its 5 ps margin, 180 cells resized) and left hold at
-11.7 ps against its margin after 310 hold buffers (RSZ-0064, on the
challenge's port registers). 515 new or resized cells were legalised with
the rest locked, and the wires of the 516 nets they touched were removed.
The detailed route that follows then counted 2,670,048 markers at the end
of its first pass, where route-3's own first pass had 25,355, so it was
stopped. Its first ECO run on route-1 had stopped earlier, in its
incremental global route. A detailed route of route-3's database loaded
afresh, with the same incremental global route around it and no change,
counted no marker at 10% of its first pass; the ECO session differed in
having extracted the wires first, which orders every net's wire in the
database. The extraction now runs in a session of its own
(``flow/sct_top/eco_extract.tcl``) that writes only the SPEF, and eco.tcl
reads it (eco-4, from the same routed database: the same repair to the
last figure, then 619 markers at 10% of the first pass).

So that the third top had a sign-off run while eco-4 ran, the stage was
also run with SCT_TOP_ECO_REPAIR=0, which passes route-3 to the final stage
unchanged: final-3 and its sign-off (signoff-3 of the top) are route-3's
layout with none of the repairs above.

ECO with clock mends (eco-5 to eco-7)
-------------------------------------

eco-5 was eco-4 run again by ``make top-eco`` from route-3 (12 threads): the
same repair to the last figure (setup +5.3 ps and hold -11.7 ps at their
5 ps margins, 61 slew buffers, 310 hold buffers, 516 nets rerouted), and a
detailed route that ended with no marker. The script was edited while the
run read it, its last lines then failed to parse, and the database was not
written; nothing of eco-5 is kept.

Clock mends (eco-6)
~~~~~~~~~~~~~~~~~~~

Two sign-off misses of final-3 are in the clock tree, and the tree stage
can't see them on its estimated parasitics. Both were read on route-3's
extraction, which gives the same figures as sign-off (clock slew 90.39 ps
at ``scan_lockup_tile[11]/CLK`` at TT, mean arrival of clk's registers
678.7 ps at SS):

- Clock slew: ``scan_lockup_tile[11]`` (90.4 ps at TT) and
  ``resets/tile_ring_rst_n[6]`` (63.6 ps) hang from ring_clk nets that a
  repair buffer drives over long wires (``wire7417`` at x 182, y 171 um
  reaches loads 70 and 90 um away). ``flow/sct_top/clock_eco.tcl`` gives
  each clock pin over 60 ps at TT a BUFx4 beside it. A first version took
  the slew at the worst loaded corner and picked 31 flip-flops with 45 ps
  at TT (over 60 at SS); it now reads the TT corner alone.
- Port skew: the 39 port registers of the challenge at the south edge
  (y = 9 um) hang from four leaves that one repair buffer (``wire7410`` at
  y = 106 um) drives over 96 um of wire; that buffer hangs from
  ``clkbuf_6_42__f`` at y = 146 um. The wire and the leaf's slow input
  (221 ps of slew at SS) put the registers 124 ps after the mean at SS and
  162 ps after the budgets' reference register at FF, which is also the
  hold miss on their inputs. eco-6 gave those four leaves a branch of
  three BUFx12f tapped three stages up (``clknet_4_10_0_clk_regs``), laid
  straight from the tap's driver to the leaves. Trials on final-3 with
  placement estimates read the registers 15 ps after the mean at SS and
  14 ps at FF with that branch.

eco-6 (12 threads) then ran the repair as before: 61 slew buffers, setup
+2.5 ps against the 5 ps margin (919 cells resized, 660 of them by Vt),
hold met at its margin with 309 hold buffers, 1,073 new or resized cells
legalised, 683 nets rerouted. Its detailed route went 12,790, 693, 257,
112, 17 markers and ended with none after 53 minutes.

Its final report (final-6, the stage's own extraction) read setup
-649.6 ps, hold -92.4 ps at FF, 186 slew and 4 capacitance misses:

- ``resets/core_root_n`` to ``resets/tile_rst_n[3]``: the repair buffer
  ``wire16336`` (BUFx3) drives 108.9 fF with 355 ps of slew, and the next
  buffer's delay is 973 ps. repair_design had inserted it on a net that
  had no parasitics in the ECO session (EST-0027): the SPEF covers only
  the nets that existed when it was extracted, so every net the repair
  made looked like a wire of no length.
- ``chl_tag[5]`` into ``challenge/port_tag[5]``: the branch's segments
  were 90 and 94 um long (the legaliser moved its last buffer from y = 29
  to y = 12 um), and carried 96.0 and 66.7 ps of wire delay at FF with
  288 ps of slew; the port registers were clocked at 616 ps at FF against
  the reference register's 412 ps, later than on route-3 (568 ps). The
  placement estimates had given these wires a fraction of that. From the
  branch's tap (369 ps at FF) to the mean (433 ps) there are 64 ps, and the
  south band is 190 um away: no chain of buffers from that tap can be on
  time, so a branch needs a tap nearer the root, where the arrival leaves
  room for the distance.

eco-7 and eco-8
~~~~~~~~~~~~~~~

eco-7 made placement estimates before reading the SPEF, so that the
resizer would estimate each net that the repair makes or changes instead
of leaving it unannotated, and left the clock branch out. Its
repair_design inserted 64 buffers, and repair_timing stopped at its 54th
setup iteration with GRT-0703 (no route segment reaches a pin), which the
resizer's parasitic update raised inside the incremental global route;
setup read -49.1 ps there, on ``link_out/output_gate/u_icg/ENA``.

eco-8 (12 threads) reads the SPEF alone as eco-6 did, and leaves
repair_design out, since its long-wire buffers are the ones sized for
wires of no length; the slew misses that it would mend stay open. The
local buffers at the two slow clock pins and the tie cells stay, and
repair_timing met setup at its margin (+5.3 ps, 211 cells resized, one
cloned, 48 pin swaps) and left hold at -11.7 ps against its margin on
the challenge's port registers (310 hold buffers, RSZ-0064), as eco-4
did; 474 new or resized cells were legalised and 470 nets rerouted. Its
detailed route went 8,595, 1,150, 810 markers after its first three
passes and ended with none after 72 minutes (24 GB at its peak).

final-8, the final stage on eco-8 (its own extraction; functional mode,
SS setup, FF hold), reads::

   setup  -232.4 ps, TNS -8,786.2 ps: sequencer/timer[4] -> tree/rsum_e0[15]
   hold   -47.5 ps at FF
   shift mode: hold -10.2 ps, setup +955.6 ps
   130 slew misses, no capacitance miss; 49,253 cells

That is worse than route-3 without any repair (final-3: setup -87.0 ps,
hold -46.9 ps at FF in the same report), so the repair made on the
extracted wires did not survive its own legalisation and routing. The
worst path runs from the sequencer in the spine down to
``tree/_3641_`` in the south band (y = 9.4 um) and back up through the
repair buffers ``wire1794`` and ``wire1793`` to the round-sum register,
whose D pin sees 637 ps of slew behind 212 ps of wire; the same cells
stand where route-3 had them, and which of the rerouted nets lost the
time was not traced. The recorded sign-off of the top stays final-3's.

A signoff run of final-8 restricted to three checks (``signoff run
signoff/sct_top.toml --only slack,clocks,electrical``, 12 cores, 8
minutes; not a sign-off, not recorded) gives, against final-3's whole
run::

                          final-3 (no ECO)        final-8 (ECO)
   setup func SS          -87.0 ps, 65 ep.        -232.4 ps, 109 ep.
   setup func TT          met                     -67.9 ps, 1 ep.
   output setup SS        -21.1 ps                -3.1 ps
   hold func FF           -18.0 ps                -13.9 ps (challenge inputs)
   hold shift FF          -42.8 ps                -13.9 ps
   hold TT, both modes    -0.6 / -13.4 ps         met
   slew SS                97 pins, 3.418 ns       129 pins, 0.645 ns
   port skew SS           124 ps                  128.1 ps
   clock-pin slew TT      90.4 ps                 within 60 ps

The ECO's tie cells and clock-pin buffers did what they were for; its
timing repair did not.

A trial of a third arrangement on route-3 (not kept, stopped before its
detailed route, 3 threads): placement estimates under the SPEF, the
repairs run before ``global_route -start_incremental`` (so no GRT-0703),
and each rerouted net's pin disconnected and connected again after it,
so that the incremental global route takes it. repair_design inserted 64
buffers, setup came to +5.8 ps and hold to -11.9 ps at their margins
(281 hold buffers), but 114 nets, the ones the repair made, were left
with neither wire nor guide after the incremental route, since only nets
that had a wire before were marked; that step would have to mark new
nets too.

What final-8 lost, and eco-9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

final-8's worst path, read again on its own database and SPEF
(functional mode, SS)::

   sequencer/timer[4] QN -> sequencer/_359_ -> sequencer/_387_
     -> tree/_3567_ (BUFx10, rsum_fire)                      841.5
     -> clone13896 (BUFx12f)         142.2 ps wire, 428 ps slew
     -> tree/_3624_ -> tree/wire2156 -> tree/wire2155 -> tree/wire13506
     -> tree/_3641_ (OA21x2, y = 9.4 um)  84.2 ps wire
     -> wire1794 -> wire1793 (BUFx12f, 49.1 fF)
     -> tree/rsum_e0[15] D           212.2 ps wire, 637 ps slew    1796.8
   required 1564.5, slack -232.4 ps

The database itself (``openroad`` on ``routed.odb`` and ``final.odb``,
no timing) shows that ``clone13896`` and ``tree/_3641_`` stand where
route-3 has them; the round-sum register ``tree/rsum_e0[15]`` is an
SDFHx3 on route-3 and an SDFHx4 on final-8, resized by eco-8 in place.
The ECO found the nets it had to route again by their pins, places and
orientations, not their masters, so a cell resized in place kept the
wires drawn to its old master's pins, and the register's D net read
212 ps of wire and 637 ps of slew. eco-8 resized 211 cells, most of
them in place. LVS of final-8 still passes, so the old wires touch the
new pins, but not where the extraction can make a short wire of them.

eco-9 mends that and keeps the extracted wires valid for every move the
session judges:

- a net's signature now holds its cells' masters, so every net of a
  resized cell is routed again;
- slew is mended by sizing drivers (``flow/sct_top/slew_size.tcl``): the
  driver of each net with a load over 320 ps at SS takes the weakest
  stronger cell of its family and threshold voltage that brings the loads
  under the limit, or else the strongest; registers, latches, clock gates
  and the tiles are left;
- setup is repaired by sizing alone (``repair_timing -setup`` with
  buffering, cloning, pin swaps and buffer removal switched off), since
  each of those makes or changes a net that has no parasitics in the
  session;
- hold is repaired by buffers as before; a hold buffer's new nets have no
  wire in the session, which understates the delay it adds.

eco-9 (12 threads, on route-3's extraction) sized 37 drivers for slew:
80 pins over 320 ps at SS came down to 67, since most of these nets are
wire-bound (a BUFx16f repair buffer driving about 100 um from one
channel to the next, where a BUFx24 gains 5 ps). repair_timing, by
threshold-voltage swaps and sizing alone, resized 235 cells (168 by
threshold voltage) and brought setup from -87.0 to -0.5 ps in the session;
the hold repair added 310 buffers and left -11.1 ps. 554 cells were
legalised and the wires of 797 nets removed; the detailed route ended
with no violation after about an hour. final-9 then read, in the flow's
final report, setup -315.5 ps and hold -36.8 ps at FF (functional), 101
slew misses, and a partial sign-off run (``--only
slack,clocks,electrical``, not a sign-off) gives::

                          final-8 (eco-8)         final-9 (eco-9)
   setup func SS          -232.4 ps, 109 ep.      -315.5 ps, 66 ep.
   setup func TT          -67.9 ps, 1 ep.         -100.7 ps, 33 ep.
   output setup SS        -3.1 ps                 met
   hold func / shift FF   -13.9 ps, 48 ep.        -10.4 ps, 4 ep. (lockup latch of tile 11)
   slew SS / TT / FF      129 / 76 / 71 pins      98 / 69 / 70 pins
   worst slew             0.645 ns                1.499 ns
   port skew SS           128.1 ps                115.4 ps

Two kinds of damage came from the routing after the session:

- ``g_tile[12].tile/ps_e2[26]`` into ``tree/level_e2[214]``: the slew
  step made ``tree/_1861_`` an AND2x6 (from AND2x2), its net was routed
  again, and the XOR2x2 it drives reads 507.5 ps, wire and gate
  together, with the AND2x6 driving 65.9 fF. A cell sized to another drive strength has its pins
  elsewhere, so all its nets are routed again, and in the spine's centre,
  the top's most crowded place, a new route can take a long detour. The
  session had judged the move on the old wire.
- ``g_tile[2].tile/ring_in_data[1]`` (1.5 ns of slew): the hold repair
  put ``hold16483``, a BUFx2, at x = 219 um, near the driving tile 1,
  and that buffer now drives the whole wire to tile 2's pin at
  x = 98 um. Its net had no parasitics in the session, so the repair
  took it for a short one.

The challenge's hold misses are gone on final-9 (its hold buffers stand
beside the port registers), and the round-sum output now meets setup.

eco-10: threshold-voltage swaps, hold buffers at their loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ASAP7's R, L and SL libraries draw every cell alike: their LEF files
differ only in the threshold-voltage implant layer of each macro
(checked with ``diff`` after renaming the suffix). A swap between them
therefore keeps every pin where the routed wires reach it, and the
extracted parasitics stay exact for the cell's nets. eco-10 (12
threads, on route-3's extraction):

- repairs setup by ``repair_timing -setup -sequence vt_swap`` alone
  (193 swaps, no sizing, no buffer): -87.0 -> -23.3 ps in the session,
  at the round-sum output ``rsum_e0[15]``;
- takes a net's cells without their threshold-voltage suffix in its
  signature, and locks swapped cells around the legaliser, so that a swap
  reroutes nothing;
- leaves out the slew step of eco-9;
- moves each new hold buffer onto the centre of the loads that its chain
  of hold buffers ends in (``flow/sct_top/hold_place.tcl``) before the
  legaliser: 313 hold buffers, 13 of them more than 20 um from their
  loads as the repair placed them; hold -10.8 ps at the margin in the
  session.

331 cells were legalised and the wires of 303 nets removed (eco-9: 797).
The detailed route went 3,104, 694, 501, 132, 67, 50 markers, spent 24
minutes on its sixth pass at 50, and ended with none after 93
minutes (24.8 GB at its peak). final-10's own report reads setup
-83.3 ps on its functional budgets (the round-sum output against the
flow's reference register), hold -46.1 ps at FF, 82 slew misses,
49,255 cells and 7,201.9 um2. A partial sign-off run (``--only
slack,clocks,electrical``, 12 cores, not a sign-off) gives::

                          final-3 (no ECO)   final-8 (eco-8)    final-10 (eco-10)
   setup func SS          -87.0 ps, 65 ep.   -232.4 ps, 109 ep. -19.8 ps, 5 ep.
   setup func TT          met                -67.9 ps           met
   output setup SS        -21.1 ps           -3.1 ps            -27.1 ps, 2 ep.
   hold func FF           -18.0 ps           -13.9 ps           -12.2 ps, 42 ep.
   hold shift FF          -42.8 ps           -13.9 ps           -12.2 ps, 42 ep.
   slew SS                97 pins, 3.418 ns  129 pins, 0.645 ns 82 pins, 0.532 ns
   port skew SS           124 ps             128.1 ps           126.2 ps
   clock-pin slew TT      90.4 ps            within 60 ps       within 60 ps

final-10 has the best setup, slew and clock-slew figures of the three;
the round-sum output is worse than final-8's (the register is 180 um from
its port, and swaps alone could not make up the wire), port skew is within
a few ps of both, and hold is about as before (final-9, which lost setup,
read -10.4 ps of hold and 115.4 ps of port skew). What remains:
setup -19.8 ps on five level registers of the adder tree in the spine's
centre, the round-sum output, the challenge's hold (tied to its port
registers' late clock), the slew of nets that cross a row of tiles, and
the port skew.

eco2: a second round on eco-10's extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of final-10 left three causes that threshold-voltage swaps
cannot reach, each traced in its reports and on the database:

- The challenge's 42 port registers hang from four clock leaves
  (``clkbuf_leaf_452`` to ``455``) in the south band, which one repair
  buffer (``wire7410``, at the edge of row 0) drives over 214 um of M4 and
  M5 around tile 13: at SS the leaves' outputs come 137 ps after that
  buffer's, and the registers 123.5 ps after the mean of clk's registers.
  That is the port skew, and since the inputs are budgeted from the mean,
  the hold repair had strung 13 or 14 BUFx2 on each challenge input; with
  them, setup at SS kept about 35 ps, and hold at FF stayed 12 ps short.
- The slew misses are nets from the spine into the channels and back,
  routed around the tiles on up to 236 um of wire, most of it on M2 and
  M3 (``net6517``: 194 um for 93 um between its pins, 109 um on M3). Two
  of them are on the worst setup paths: the round-sum output (``tree/net6833``,
  179 um from ``wire6834`` in row 0's channel to the inverter before
  ``rsum_e0[15]``, 184 ps with its gate) and the partial sums into the
  adder tree (``tree/masked_e2[398]``, an AND2x2 driving eight loads over
  156 um, 420 ps of slew at the XOR that the failing path enters).
- The channels between the tiles have rows (7.8 um of sites in each
  11.9 um channel), so a repeater can stand on such a wire.

``flow/sct_top/eco2.tcl`` (``make top-eco2``) works on eco.odb and its own
extraction. It builds a clock branch for the four leaves, takes off the
hold buffers that the earlier clock makes needless, puts a repeater at the
middle of the routed wire of each net over the slew limit, repairs hold,
legalises the new cells alone and routes the nets that changed. Trials on
eco-10's database without routing (``ECO2_PLAN_ONLY=1``, 2 threads, about
five minutes each) settled three points of the script:

- ``remove_buffers`` stops with GRT-0703 inside the incremental global
  route; each hold buffer is taken out by hand (its loads move to its
  input net). Placement estimates made after the incremental route starts
  stop it the same way (as in eco-7), and they read the old branch 75 ps
  short at SS (47.8 against 123.5 ps after the mean). The branch is
  therefore matched on the extracted wires of the rest of the tree, with
  each new net given its wire's capacitance (``set_load``, 0.18 fF/um of
  pin spread) and 25 ps added for the resistance that a load leaves out.
- The router's paths meet along each other and at via stacks a few nm
  apart, not only at their ends: until the wire graph joined such points,
  7 of 51 nets had no path to their far load.

eco2-2 (12 threads) tapped the branch from ``clknet_2_2_0_clk_regs`` in the
spine, beside ``clkbuf_2_2_1``: seven BUFx12 repeaters down the channel
west of tile 13 and along the south band, the leaves at -11.8 ps (SS) and
-24.1 ps (FF) from the mean on the set loads; 198 hold buffers off the
challenge inputs, 51 repeaters, 23 hold buffers, 81 cells legalised (none
moved more than 10 um), 76 nets' wires removed. The detailed route went
4,931, 273, 165, 37, 34, 34, 7, 7 and 0 markers in 51 minutes (24.9 GB).
A partial sign-off run of final-11, the top it gave (``--only
slack,clocks,electrical``, 12 cores, not a sign-off)::

                          final-10 (eco-10)    final-11 (eco2-2)
   setup func SS          -19.8 ps, 5 ep.      -57.0 ps, 14 ep.
   output setup SS        -27.1 ps, 2 ep.      -37.7 ps, 12 ep.
   hold func FF           -12.2 ps, 42 ep.     -25.8 ps, 46 ep.
   hold func SS / TT      met                  -27.0 / -27.3 ps
   slew SS                82 pins, 0.532 ns    6 pins, 1.051 ns
   port skew SS           126.2 ps             met at SS, TT and FF

The branch met the port skew, and the repeaters took the slew misses from
82 to 6. Two new causes: the tap net, routed again in the spine, grew from
46.4 um on M4 to 108.6 um on M2 to M7, so that ``clkbuf_2_2_1``'s output
came 36 ps later at FF (0.3175 to 0.3534 ns) and with it the half of the
register tree below it; hold then failed on scan paths into that half and
setup on paths out of it (``challenge/tile_data[5]`` to
``g_tile[12].tile/chl_data[5]``, the round-sum tags). And two nets split
by a repeater were routed around the spine's full edges: ``net6517``, from
the spine into the channel, on 397 um for pins 72 um apart (1.05 ns of
slew at the repeater), ``net13560`` on 316 um.

eco2-3, as committed, taps the input net of the register tree's root
buffer (``clk_regs``, 2.2 um, in the channel west of tile 13, where the
delay buffers of the trunk stand), so that the net routed again is short
and in a channel, and no node of the tree inside the spine changes: six
BUFx12 repeaters and seven BUFx8 delay cells at the root bring the leaves
to -7.7 ps (SS) and -14.1 ps (FF) from the mean on the set loads. The
incremental global route gets every layer's tracks (no reserve), and the
round reports each routed net longer than 2.5 times its pins' spread
(FLW-0956). The repeaters come before the hold repair, and ring_clk's
repair buffers are among the nets repeated. In its session: 232 hold
buffers off the challenge inputs (expected at least 42 ps of hold at FF
and 37 ps of setup at SS on each), 52 repeaters, 23 hold buffers, 88 cells
legalised, 77 nets' wires removed.

The detailed route of eco2-3 went 3,935, 286, 133, 44, 34, 34, 9, 9, 9,
9, 7, 7 markers, then 2 and 1 for a dozen passes of about a minute each,
and ended with none after 48 minutes (24.3 GB at its peak; the stage took
58 minutes with its extraction). The round reported three routed nets
over 2.5 times their pins' spread (FLW-0956): ``net6517`` on 329.3 um for
74.0 um, the repeater ``sct_rep_816658``'s net into
``tree/rsum_e0[28]`` on 310.6 um for 73.5 um, and ``net6463`` on 293.9 um
for 85.8 um. final-12, the top it gives, has 49,111 cells and 7,202.9 um2.
A partial sign-off run (``--only slack,clocks,electrical``, 12 cores, not a
sign-off)::

                          final-10 (eco-10)    final-11 (eco2-2)    final-12 (eco2-3)
   setup func SS          -19.8 ps, 5 ep.      -57.0 ps, 14 ep.     -118.5 ps, 1 ep.
   output setup SS        -27.1 ps, 2 ep.      -37.7 ps, 12 ep.     -3.3 ps, 1 ep.
   hold func FF           -12.2 ps, 42 ep.     -25.8 ps, 46 ep.     met (+1.1 ps worst)
   hold shift FF          -12.2 ps, 42 ep.     -25.8 ps, 46 ep.     met
   slew SS / TT / FF      82 / 50 / 47 pins    6 / 6 / 6 pins       5 / 3 / 3 pins
   worst slew             0.532 ns             1.051 ns             0.874 ns
   port skew SS           126.2 ps             met                  met (TT and FF too)

On final-12 hold and port skew are met at every corner in both modes, and
the round-sum output misses by 3.3 ps on one tag bit. What is left is the
three detoured nets: the one setup miss (-118.5 ps, ``sequencer/timer[4]``
to ``tree/rsum_e0[28]``) runs through the repeater whose output net took
310.6 um, and three of the five slew pins are on these nets; the other two
are within 2 ps of the limit (``wire4074/A``, ``tree/rsum_e0[18]`` D). The
global route of the round, with no track in reserve, still took these
nets around the spine and down the channels that the round's own
repeaters stand in: 18 of the 52 in the channel between the second and
third columns of tiles (x = 180 to 192 um), 14 between the third and
fourth, 11 between the first and second.
