# Clock ECO of the routed tile: delay cells at the clock pins of the
# flip-flops that the tree clocks far earlier than the rest
#
# The skew figure of the tile is the spread of the flip-flops' clock
# arrivals at SS in func (the final report's clock_clk_slow_skew_ps, by
# the same measure). Here, on the repaired tile (eco.odb):
# 1. The routed wires, extracted in a session of their own
#    (flow/sct_top/eco_extract.tcl, ECO_SPEF: extraction reorders the
#    database's wires, and a trial of this stage that extracted in the same
#    session before the route read 833,440 markers after the router's first
#    pass), are read for both corners, and the arrival of every flip-flop
#    clock pin is taken (lockup latches and macros left out, as the final
#    report does).
# 2. Each flip-flop that arrives more than TILE_CLOCK_ECO_SKEW ps before
#    the latest one is chosen. A chain of TILE_CLOCK_ECO_CELL cells goes
#    between its clock net and its clock pin, one cell at a time, until
#    the flip-flop's arrival in this session reaches TILE_CLOCK_ECO_TARGET
#    ps before the latest one, or TILE_CLOCK_ECO_MAX_CELLS cells are in.
#    The new cells sit beside the flip-flop and are legalised with every
#    other cell held in place.
# 3. The clock net that fed each chosen flip-flop loses its wire and gets
#    guides from it; the delay cells' own nets get guides over their pins.
#    The detailed route must end with no markers.
# 4. The routed tile is extracted again and the new spread reported for
#    the record; the final stage's report is what counts.
# With nothing chosen, the input database is passed on byte for byte.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skew_limit $::env(TILE_CLOCK_ECO_SKEW)
set target_gap $::env(TILE_CLOCK_ECO_TARGET)
set delay_cell $::env(TILE_CLOCK_ECO_CELL)
set max_cells $::env(TILE_CLOCK_ECO_MAX_CELLS)

proc ps {value} { return [format %.1f $value] }

proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# {pin {slow ps fast ps}} of the flip-flop clock pins of clk
proc arrivals {} {
  set result {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} { utl::error FLW 1540 "Clock ECO: no clock pin of clk found" }
  dict for {pin corners} [dict get $latencies clk] {
    if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set ::pin_object([get_full_name $pin]) $pin
    dict set result [get_full_name $pin] [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  return $result
}

proc spread {times corner} {
  set index [expr {$corner eq "slow" ? 0 : 1}]
  set values {}
  dict for {pin pair} $times { lappend values [lindex $pair $index] }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ---------------------------------------------------------------------------
# Gcells and guides, as the top's ECO rounds make them (flow/sct_top/eco8.tcl),
# up to the tile's top routing layer
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { utl::error FLW 1548 "Clock ECO: the database has no gcell grid" }
set gx [$grid getGridX]
set gy [$grid getGridY]
set die [$block getDieArea]
lappend gx [$die xMax]
lappend gy [$die yMax]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
proc gcell_index {grid value} {
  set i [lsearch -bisect -integer $grid $value]
  return [expr {max(0, min($i, [llength $grid] - 2))}]
}
set routing_layers {}
foreach l [$tech getLayers] {
  if {[$l getType] eq "ROUTING" && [$l getRoutingLevel] >= 1 && [$l getRoutingLevel] <= $top_level} {
    lappend routing_layers [$l getName]
  }
}
proc layer_level {name} { return [[$::tech findLayer $name] getRoutingLevel] }
proc wire_guides {wire} {
  set result {}
  if {$wire eq "NULL"} { return $result }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set i [gcell_index $::gx $x]
      set j [gcell_index $::gy $y]
      if {$last ne "" && $layer ne ""} {
        lassign $last li lj
        lappend result [list $layer [expr {min($i, $li)}] [expr {min($j, $lj)}] [expr {max($i, $li)}] [expr {max($j, $lj)}]]
      }
      set last [list $i $j]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne ""} {
        lassign $last li lj
        foreach l [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          lappend result [list $l $li $lj $li $lj]
        }
      }
      set l [$decoder getLayer]
      if {$l ne "NULL"} { set layer [$l getName] }
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set last ""
      set l [$decoder getLayer]
      if {$l ne "NULL"} { set layer [$l getName] }
    }
  }
  return $result
}
proc pin_access {iterm} {
  set level 1
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach g [$mpin getGeometry] {
      set l [$g getTechLayer]
      if {$l ne "NULL" && [$l getType] eq "ROUTING"} { set level [expr {max($level, [$l getRoutingLevel])}] }
    }
  }
  set b [$iterm getBBox]
  return [list [gcell_index $::gx [expr {([$b xMin] + [$b xMax]) / 2}]] [gcell_index $::gy [expr {([$b yMin] + [$b yMax]) / 2}]] $level \
    [gcell_index $::gx [$b xMin]] [gcell_index $::gy [$b yMin]] [gcell_index $::gx [$b xMax]] [gcell_index $::gy [$b yMax]]]
}
# Guides: the given boxes; round each pin's shape, one gcell more on M1 to
# the pin's layer (at least M2); and from each pin's gcell to the nearest
# box, on every layer from the pin's to one above that box's layer. A net
# with no boxes gets one box over its pins' gcells on the layers from M1
# to one above its highest pin, and at least M4.
proc make_guides {net boxes} {
  set pins {}
  foreach it [$net getITerms] { lappend pins [pin_access $it] }
  set all $boxes
  foreach p $pins {
    lassign $p pi pj plevel i0 j0 i1 j1
    foreach l $::routing_layers {
      if {[layer_level $l] <= max($plevel, 2)} {
        lappend all [list $l [expr {max(0, $i0 - 1)}] [expr {max(0, $j0 - 1)}] [expr {min([llength $::gx] - 2, $i1 + 1)}] [expr {min([llength $::gy] - 2, $j1 + 1)}]]
      }
    }
  }
  if {![llength $boxes]} {
    set is [lmap p $pins {lindex $p 0}]
    set js [lmap p $pins {lindex $p 1}]
    set top [expr {min($::top_level, max(4, [tcl::mathfunc::max 1 {*}[lmap p $pins {lindex $p 2}]] + 1))}]
    foreach l $::routing_layers {
      if {[layer_level $l] <= $top} {
        lappend all [list $l [tcl::mathfunc::min {*}$is] [tcl::mathfunc::min {*}$js] [tcl::mathfunc::max {*}$is] [tcl::mathfunc::max {*}$js]]
      }
    }
    set pins {}
  }
  foreach p $pins {
    lassign $p pi pj plevel
    set best ""
    set bestd 0
    foreach b $boxes {
      lassign $b l i0 j0 i1 j1
      set ci [expr {min(max($pi, $i0), $i1)}]
      set cj [expr {min(max($pj, $j0), $j1)}]
      set d [expr {abs($ci - $pi) + abs($cj - $pj)}]
      if {$best eq "" || $d < $bestd} { set best [list $l $ci $cj]; set bestd $d }
    }
    lassign $best bl bi bj
    set lo [expr {min($plevel, [layer_level $bl])}]
    set hi [expr {min($::top_level, max($plevel, [layer_level $bl]) + 1)}]
    foreach l $::routing_layers {
      set lv [layer_level $l]
      if {$lv >= $lo && $lv <= $hi} {
        lappend all [list $l [expr {min($pi, $bi)}] [expr {min($pj, $bj)}] [expr {max($pi, $bi)}] [expr {max($pj, $bj)}]]
      }
    }
  }
  $net clearGuides
  foreach b $all {
    lassign $b l i0 j0 i1 j1
    set layer [$::tech findLayer $l]
    set box [odb::new_Rect [lindex $::gx $i0] [lindex $::gy $j0] [lindex $::gx [expr {$i1 + 1}]] [lindex $::gy [expr {$j1 + 1}]]]
    odb::dbGuide_create $net $layer $layer $box 0
  }
  return [llength $all]
}

# ---------------------------------------------------------------------------
# 1. Arrivals on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set times [arrivals]
lassign [spread $times slow] low high
lassign [spread $times fast] flow fhigh
utl::info FLW 1541 "Clock ECO input: [dict size $times] flip-flops, [ps $low] to [ps $high] ps at SS (spread [ps [expr {$high - $low}]]), [ps $flow] to [ps $fhigh] ps at FF; setup [ps [sta::worst_slack -max]] ps, hold [ps [sta::worst_slack -min]] ps"

# ---------------------------------------------------------------------------
# 2. Delay cells for the flip-flops far before the latest
set chosen {}
dict for {pin pair} $times {
  if {[lindex $pair 0] < $high - $skew_limit} { lappend chosen $pin }
}
if {![llength $chosen]} {
  utl::info FLW 1542 "Clock ECO: no flip-flop arrives more than $skew_limit ps before the latest; input database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}
set want [expr {$high - $target_gap}]
remove_fillers
set old_insts {}
set fed_nets {}
foreach inst [$block getInsts] { dict set old_insts [$inst getName] 1 }
set count 0
foreach pin_name $chosen {
  set pin $::pin_object($pin_name)
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set before [lindex [dict get $times $pin_name] 0]
  set fed [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![dict exists $fed_nets [$fed getName]]} { dict set fed_nets [$fed getName] [wire_guides [$fed getWire]] }
  set now $before
  set cells 0
  while {$now < $want && $cells < $max_cells} {
    set name sct_clock_delay_${count}
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_out
    incr count
    incr cells
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set now [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
  }
  utl::info FLW 1543 "Clock ECO: $pin_name at [ps $before] ps at SS, $cells delay cells, [ps $now] ps in this session (aim [ps $want])"
  if {$now < $high - $skew_limit} {
    utl::warn FLW 1544 "Clock ECO: $pin_name stays more than $skew_limit ps before the latest flip-flop after $cells cells"
  }
}

# Legalise the new cells with every other cell held in place
set locked {}
set moving 0
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moving
  }
}
if {$moving != $count} { utl::error FLW 1545 "Clock ECO: $moving new cells, $count delay cells inserted" }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement

# ---------------------------------------------------------------------------
# 3. Route the changed nets: the clock nets that fed the chosen flip-flops
#    in guides from their old wires, the delay cells' nets over their pins
set routed 0
dict for {name boxes} $fed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set guides [make_guides $net $boxes]
  utl::info FLW 1549 "Clock ECO: $name routed again in $guides guides from its old wire"
  incr routed
}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  make_guides $net {}
  incr routed
}
utl::info FLW 1550 "Clock ECO: $routed nets to route"
detailed_route -output_drc $::env(REPORTS_DIR)/clock_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/clock_eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set f [open $::env(REPORTS_DIR)/clock_eco_route_drc.rpt]
set markers [regexp -all {violation type:} [read $f]]
close $f
if {$markers} { utl::error FLW 1546 "Clock ECO: $markers route markers after the detailed route" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# 4. For the record: the routed tile extracted again
extract_and_read clock_eco_output
set times [arrivals]
lassign [spread $times slow] low high
lassign [spread $times fast] flow fhigh
utl::info FLW 1547 "Clock ECO output: [dict size $times] flip-flops, [ps $low] to [ps $high] ps at SS (spread [ps [expr {$high - $low}]]), [ps $flow] to [ps $fhigh] ps at FF; setup [ps [sta::worst_slack -max]] ps, hold [ps [sta::worst_slack -min]] ps"
