# Repair after global routing
# The flow's own repair at this stage ends each step with an incremental
# global route that allows no overflow and takes up to 50 rip-up rounds. On
# the second top the spine's centre keeps about 4,000 tracks over capacity
# whatever the router does (grt-9), and the flow's repair_design on
# global-route parasitics had not finished its first pass after half an
# hour. So the flow's repair is skipped (SKIP_INCREMENTAL_REPAIR = 1) and
# runs here: repair_design on placement parasitics (slew and capacitance,
# which the tree stage has already met once), repair_timing on global-route
# parasitics, each followed by an incremental route that takes five rip-up
# rounds and leaves the rest to the detailed router.
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  estimate_parasitics -placement
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  global_connect
  estimate_parasitics -global_routing
}

# Global route figures
# The first routed top read -57 ps of setup here after hold repair, and a
# stop at this point loses the whole stage, so the figures are reported and
# the database is written; the ECO stage repairs on extracted wires. They
# are for the functional mode. The hold checks between the clocks
# that pre_route.tcl put back for the repair are reported, not judged, since
# shift mode's sign-off judges them on the routed top.
set crossing_hold [sta::worst_slack -corner fast -min]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
utl::info FLW 970 [format "Global route: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast), %.1f ps with the checks between the clocks" \
  $setup $hold $crossing_hold]
if {$setup < -50.0 || $hold < -10.0} {
  utl::warn FLW 971 "Timing is far from closure at global route"
}
