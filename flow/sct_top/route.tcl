# No repair after global routing
# The flow's repair at this stage ends each step with an incremental global
# route that allows no overflow, and on the second top the spine's centre
# keeps about 4,000 tracks over capacity whatever the router does (grt-9);
# the flow's repair_design on global-route parasitics had not finished its
# first pass after 50 minutes there. The repair after the tree (placement
# parasitics, with the tiles' completed views) stands, and the ECO stage
# repairs on the extracted wires. SKIP_INCREMENTAL_REPAIR = 1 in config.mk.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  utl::error FLW 979 "The top's global-route stage expects SKIP_INCREMENTAL_REPAIR = 1"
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
