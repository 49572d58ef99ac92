# Repair of the routed top on extracted parasitics, where it needs one
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(SCT_BLOCK_DIR)/eco_route.tcl
source $::env(SCT_BLOCK_DIR)/eco_guides.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics
# The routed wires are extracted in a session of their own
# (eco_extract.tcl, see there why), and the SPEF is read for each corner,
# as the final report does. Nets that the repair makes have no parasitics
# in this session (EST-0027): placement estimates made before the SPEF
# was read stopped repair_timing with GRT-0703 inside the incremental
# global route (eco-7).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Port budgets against the routed tree, as clock.tcl sets them
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]

# Hold between the clocks, as shift mode checks it (see pre_route.tcl)
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_cells scan_lockup_*]

# Only a top with something to repair goes on: a timing, slew or
# capacitance miss, or a clock pin over the specification's 60 ps of slew
# at TT (clock_eco.tcl). Only the nets that the repair touched lose their
# wires, since a whole detailed route of the top takes about an hour.
source $::env(SCT_BLOCK_DIR)/clock_eco.tcl
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set slow_clocks [llength [slow_clock_pins 60.0 typical]]
utl::info FLW 980 [format "ECO input: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d clock pins over 60 ps of slew at TT" \
  $setup $hold $slews $caps $slow_clocks]
if {$setup >= 0.0 && $hold >= 0.0 && $slews == 0 && $caps == 0 && $slow_clocks == 0} {
  utl::info FLW 981 "ECO: nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# SCT_TOP_ECO_REPAIR=0 passes the routed database on unchanged, to read the
# routed figures alone.
if {[info exists ::env(SCT_TOP_ECO_REPAIR)] && $::env(SCT_TOP_ECO_REPAIR) == 0} {
  utl::warn FLW 984 "ECO: repair of the routed top is switched off (SCT_TOP_ECO_REPAIR=0); database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# Pins, places, orientations and masters on a net, to find the nets a
# repair touched. A cell resized in place keeps its place, but its pins
# are drawn elsewhere, so its nets are routed again (before eco-9 the
# master was left out, and the wires of cells resized in place stayed).
# The master is taken without its threshold-voltage suffix: ASAP7's R, L
# and SL libraries draw every cell alike but for the implant layer (their
# LEF files differ in nothing else), so a threshold-voltage swap keeps
# the pins where the wires reach them.
proc drawn_master {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} drawn
  return $drawn
}
proc net_signature {net} {
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend parts "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][drawn_master $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend parts [$bterm getName]
  }
  return [lsort $parts]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Repair
# Cells that were there before keep their places: they are locked around
# the legaliser, so that only new and resized cells move and only their
# nets lose their wires. A cell swapped to another threshold voltage is
# drawn alike and is locked too.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [drawn_master $inst]
}
remove_fillers
# Routing layers and reserves as in the route stage (the platform's
# fastroute.tcl, then pre_route.tcl's horizontal reserve)
source $::env(FASTROUTE_TCL)
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.05
}
global_route -start_incremental
# Clock mend on the extracted wires: a local buffer at each clock pin over
# the slew limit (clock_eco.tcl)
buffer_slow_clock_pins 60.0 typical
source $::env(SCT_BLOCK_DIR)/tie_spread.tcl
spread_ties 50.0
# No repair_design here: on nets without parasitics it sizes its long-wire
# buffers for wires of no length, and eco-6's final read -649.6 ps of setup
# behind one of them (a BUFx3 driving 109 fF). eco-9 sized drivers for
# slew instead; see below why sizing is left out too.
# Setup by threshold-voltage swaps alone: a new net has no parasitics
# here, and a cell of another drive strength has its pins elsewhere, so
# its nets are routed again, and in the spine's centre the new routes
# lost what the sizing gained (eco-9 met setup at -0.5 ps in the session;
# final-9 read -315.5 ps behind an AND2x6, sized for slew, whose rerouted
# net took 508 ps). A swap keeps every wire of the cell's nets.
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp -verbose
# Hold by buffers: a hold buffer's new nets have no wire here, which
# understates the delay it adds; the nets it splits are routed again.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(SCT_BLOCK_DIR)/hold_place.tcl
place_hold_buffers_at_loads $masters
utl::info FLW 985 [format "ECO after repair: setup %.1f ps, hold %.1f ps, %d slew violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
set locked {}
set moving 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [drawn_master $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moving
  }
}
utl::info FLW 978 "ECO: $moving new or resized cells to legalise, [llength $locked] held in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr touched
}
utl::info FLW 982 "ECO: wires of $touched touched nets removed"
# The spine's centre keeps a few hundred edges over capacity from the route
# stage, which the detailed router resolves; rip-up rounds here would spend
# an hour on them.
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# eco_detailed_route (eco_route.tcl): after a pin without an access point
# (DRT-1231), also on a net that the round did not touch, that net is routed
# again from its old wire and the router run again; a route that ends with
# markers is routed again in a session of its own.
eco_guides_init
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 983 [format "ECO output: setup %.1f ps, hold %.1f ps on the repair's parasitics" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(ECO_OUTPUT)
