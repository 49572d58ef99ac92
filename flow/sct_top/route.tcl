# Repair after global routing
# The flow repairs slew, capacitance, setup and hold on global-route
# parasitics before this script runs (SKIP_INCREMENTAL_REPAIR is left at 0).
# On the first floorplan of the second top that repair could not run: the
# spine's centre stayed over capacity, and repair_design there had not ended
# its first pass after 50 minutes (grt-13). With 11.9 um channels the main
# route ends with no overflow (exp-ch12), where the unrepaired top read
# -279.7 ps of setup and -90.6 ps of hold.

# Global route figures
# A stop at this point loses the whole stage, so the figures are reported
# and the database is written; the ECO stage repairs on extracted wires. They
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
