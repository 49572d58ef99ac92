# Detailed route of an ECO round's database in a session of its own
#
# Run by the make after a round whose eco_detailed_route (eco_route.tcl)
# ended with route markers: the round has written its database with them
# and $ECO_INPUT.markers names its marker report. This session reads that
# database, takes the fillers out, runs detailed_route on it as loaded,
# puts the fillers back and writes ECO_OUTPUT. Markers left after this
# route stop the stage (FLW 1528); DRT-1231 is met as in the rounds.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCT_BLOCK_DIR)/eco_route.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set f [open $::env(ECO_INPUT).markers]
set report [string trim [read $f]]
close $f
lassign [eco_route_markers $report] count names
utl::info FLW 1532 "ECO reroute: $::env(ECO_INPUT) holds $count route markers ($report)"

set ::eco_route_markers_fatal 1
# After DRT-1231 the pin's net is routed again from its old wire, as in the
# rounds, where the database holds the gcell grid that the guides need;
# without one, DRT-1231 stops the stage.
source $::env(SCT_BLOCK_DIR)/eco_guides.tcl
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] && [llength [$grid getGridY]]} {
  eco_guides_init
} else {
  utl::warn FLW 1557 "ECO reroute: $::env(ECO_INPUT) has no gcell grid; DRT-1231 will stop the stage"
  set ::env(ECO_ROUTE_RETRIES) 0
}
remove_fillers
eco_detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_REROUTE_NAME)_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/$::env(ECO_REROUTE_NAME)_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
