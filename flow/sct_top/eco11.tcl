# Buffers that drive nothing (eleventh repair round, on eco10.odb)
#
# The first repair round put local clock buffers at slow clock pins; two of
# them, clk_local7455 and clk_local7456, lost their loads to later moves and
# have stood since on clknet_leaf_19_link_out/output_clk, each with a
# one-pin output net: two BUFx4 inputs of load on a clock leaf, and their
# switching power, for nothing.
#
# Here:
# 1. Every buffer or inverter of the top whose output net has no load (no
#    other instance pin and no port), or only loads that are such buffers
#    in turn, is found, but for the clock tree's dummy loads (clkload*, 541
#    on final-20), which the tree builder puts there to balance its
#    branches. None found: the database is written unchanged and the round
#    ends.
# 2. Each is removed with its output net; each remaining net that fed one
#    keeps its other pins and loses its wire, and gets guides from its old
#    wire, joined to each pin, with no global route. No other net may
#    change.
# 3. Fillers again, detailed route, the routed lengths; the database is
#    written.
# 4. The routed top is extracted in this session, and its setup at SS, hold
#    at FF and slew are reported for the record: the final stage's
#    extraction and the sign-off are what count.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCT_BLOCK_DIR)/eco_route.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }

# ---------------------------------------------------------------------------
# 1. Buffers and inverters without a load, taken again until none is added
set dangling {}
set marked [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    if {[string match clkload* [$inst getName]] || [dict exists $marked [$inst getName]]} continue
    set outputs {}
    set inputs {}
    foreach it [$inst getITerms] {
      if {[$it getSigType] in {POWER GROUND}} continue
      if {[$it isOutputSignal]} { lappend outputs $it } elseif {[$it isInputSignal]} { lappend inputs $it }
    }
    if {[llength $outputs] != 1 || [llength $inputs] != 1} continue
    set out_net [[lindex $outputs 0] getNet]
    set loads 0
    if {$out_net ne "NULL"} {
      set loads [llength [$out_net getBTerms]]
      foreach it [$out_net getITerms] {
        set other [$it getInst]
        if {$other ne $inst && ![dict exists $marked [$other getName]]} { incr loads }
      }
    }
    if {$loads == 0} {
      lappend dangling [list $inst [lindex $inputs 0] $out_net]
      dict set marked [$inst getName] 1
      set changed 1
    }
  }
}
if {![llength $dangling]} {
  utl::info FLW 1501 "ECO11: no buffer or inverter without a load; database written unchanged"
  write_db $::env(ECO_OUTPUT)
  exit
}

# Guides from a net's old wire, and net signatures, as eco10.tcl takes them
set grid [$block getGCellGrid]
set gx [$grid getGridX]
set gy [$grid getGridY]
set die [$block getDieArea]
lappend gx [$die xMax]
lappend gy [$die yMax]
proc gcell_index {grid value} {
  set i [lsearch -bisect -integer $grid $value]
  return [expr {max(0, min($i, [llength $grid] - 2))}]
}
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
set routing_layers {}
foreach l [$tech getLayers] {
  if {[$l getType] eq "ROUTING" && [$l getRoutingLevel] >= 1 && [$l getRoutingLevel] <= 7} {
    lappend routing_layers [$l getName]
  }
}
proc layer_level {name} { return [[$::tech findLayer $name] getRoutingLevel] }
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
# The old wire's boxes; round each pin's shape, one gcell more on M1 to the
# pin's layer (at least M2); from each pin's gcell to the nearest box, on
# every layer from the pin's to one above that box's layer.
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
    set hi [expr {min(7, max($plevel, [layer_level $bl]) + 1)}]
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
proc net_signature {net} {
  set parts [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    string cat [$inst getName] / [[$iterm getMTerm] getName] @ [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
  }]
  return [lsort [concat $parts [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [net_signature $net]
  }
}
remove_fillers

# ---------------------------------------------------------------------------
# 2. Remove them; the nets that fed them lose their wires and get guides
set fed [dict create]
set removed {}
set removed_nets [dict create]
foreach entry $dangling {
  lassign $entry inst input out_net
  if {$out_net ne "NULL"} { dict set removed_nets [$out_net getName] 1 }
}
set input_names [dict create]
foreach entry $dangling {
  lassign $entry inst input out_net
  set in_net [$input getNet]
  dict set input_names [$inst getName] [expr {$in_net eq "NULL" ? "none" : [$in_net getName]}]
  if {$in_net ne "NULL" && ![dict exists $removed_nets [$in_net getName]] && ![dict exists $fed [$in_net getName]]} {
    dict set fed [$in_net getName] [wire_guides [$in_net getWire]]
  }
}
foreach entry $dangling {
  lassign $entry inst input out_net
  set name [$inst getName]
  set in_name [dict get $input_names $name]
  set where [$inst getLocation]
  set master [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  if {$out_net ne "NULL"} { odb::dbNet_destroy $out_net }
  utl::info FLW 1502 "ECO11: removed $name ($master at ([um [lindex $where 0]], [um [lindex $where 1]])), input net $in_name"
  lappend removed $name
}
set routed_again {}
dict for {name boxes} $fed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    utl::error FLW 1503 "ECO11: $name keeps fewer than two pins; its driver would drive nothing in turn"
  }
  if {![llength $boxes]} { utl::error FLW 1504 "ECO11: $name had no wire to take guides from" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  make_guides $net $boxes
  lappend routed_again $name
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $routed_again} continue
  if {[dict exists $before $name] && [dict get $before $name] ne [net_signature $net]} {
    utl::error FLW 1505 "ECO11: $name changed pins but was not chosen"
  }
}
utl::info FLW 1506 "ECO11: [llength $removed] cells removed, [llength $routed_again] nets to route in guides from their old wires"

# ---------------------------------------------------------------------------
# 3. Fillers, detailed route, the routed lengths
filler_placement $::env(FILL_CELLS)
global_connect
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco11_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco11_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
foreach name $routed_again {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { utl::error FLW 1507 "ECO11: $name has no wire after the detailed route" }
  set box [$net getTermBBox]
  utl::info FLW 1508 "ECO11: $name routed again, pins [um [expr {[$box dx] + [$box dy]}]] um apart"
}
check_placement
write_db $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# 4. For the record: the routed top extracted, setup at SS, hold at FF, slew.
#    The SDC comes after the wires: it places the port budgets at the mean
#    clock arrival, which it reads from the wires loaded when it is read
#    (read before them, in the first run of this round, eco11-1, it put
#    them off: -36.1 / -17.7 ps on port paths, where the same database
#    reads +10.0 / +5.0 ps with the wires read first).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco11_session.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco11_session.spef
}
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_cells scan_lockup_*]
utl::info FLW 1509 [format "ECO11 after extraction in this session: setup %.1f ps, hold %.1f ps, %d slew violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -violators
