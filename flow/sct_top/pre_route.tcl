# Before global routing: port budgets against the built tree, spine capacity

# Port budgets
# The SDC that the stage loads was written with the register nearest the
# mean arrival of the tree before hold repair. Hold buffers moved the mean,
# and the tree-stage report, reading the SDC afresh, found port hold misses
# of up to 9.6 ps that the stage itself had closed. Reading it again here
# lets the repair after global routing work against the same references as
# sign-off.
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]

# Hold between the clocks
# In shift both clocks come from one tester clock, so sign-off's shift mode
# checks hold on every path between them, functional ones included, while
# the functional SDC has none there. The tree-stage report read up to -45 ps
# in shift on the ring node's handshake and reset synchronisers. The checks
# come back here, so the repair after global routing covers them too; with
# edges at 0 ns on both clocks they are the shift mode's.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The lockup latches open on the falling ring_clk edge. Against the 1 ns clk
# of this SDC that edge meets a clk edge, which it never does in shift.
set_false_path -hold -from [get_cells scan_lockup_*]

# Horizontal capacity
# The tiles' abstracts block M1 to M6, so the top's horizontal wiring has only
# the spine, the south band and the channels. In the first global route of
# the top, the overflow that stayed was in the spine's centre, where the
# sixteen tiles' partial sums meet the adder tree (3,910 after ten rounds of
# rip-up, 271 after 25, then rising again). A region adjustment there only
# takes tracks away, so the horizontal layers keep less of their tracks in
# reserve than the platform's 25%; the vertical layers keep 25%. At 15% the
# second top (place-9, whose tile views carry their pins' wire, so that its
# ld_ broadcast has more buffers) still had 1,247 congested edges after 20
# rounds; at 5% it had 383 after 10 (grt-7).
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.05
}

# Clock nets without non-default rules
# The tree builder gives the clock nets double spacing. With the spine's
# centre near capacity, the global router drops that rule from one clock
# net at the end of its rip-up rounds and starts the rounds again, once for
# each such net (grt-7 and grt-8). The clock nets are
# routed at the default width and spacing from the start instead.
set ndr_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
utl::info FLW 989 "Non-default rules taken off $ndr_count nets"

# Incremental routes that may end over capacity
# After the main route the flow repairs on global-route parasitics and ends
# each repair with an incremental route, which stops the stage (GRT-0116) if
# an edge is left over capacity. On the second top's first floorplan the
# spine's centre kept about 4,000 tracks over capacity (grt-9 to grt-13),
# and with 11.9 um channels the main route ends with none (exp-ch12). Any
# overflow that a repair brings back is left to the detailed router, as the
# main route's is (GLOBAL_ROUTE_ARGS), and the stage's log shows it.
if {[info commands ::sct_global_route] eq ""} {
  rename ::global_route ::sct_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::sct_global_route {*}$args
  }
}
