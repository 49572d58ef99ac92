# Repair of the routed tile on extracted parasitics, where it needs one
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The routed wires are extracted and the SPEF read for each corner, as the
# final report does. In the first routed tile, global route estimates had
# missed slew on the scan_en distribution (348 ps against 320) and hold on
# scan_in[0] at SS.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_input.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Port budgets against the routed tree, as clock.tcl sets them
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]

# Only a tile with something to repair goes on. Its wires are then routed
# again whole: a detailed route on top of the old wires started with half a
# million markers.
source $::env(SCT_BLOCK_DIR)/skew_repair.tcl
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
lassign [skew_range [skew_arrivals]] first last
set spread [expr {$last - $first}]
utl::info FLW 980 [format "ECO input: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, flip-flop skew %.1f ps" \
  $setup $hold $slews $caps $spread]
if {$setup >= 0.0 && $hold >= 0.0 && $slews == 0 && $caps == 0 && $spread <= $::env(TILE_SKEW_LIMIT)} {
  utl::info FLW 981 "ECO: nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# Repair
# The clock cells go in first, so that timing repair sees the new arrivals.
remove_fillers
global_route -start_incremental
repair_flop_skew $::env(TILE_SKEW_LIMIT) $::env(TILE_SKEW_CELL)
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
global_route -end_incremental

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
