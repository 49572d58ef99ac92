# Clock-pin delay at registers that miss setup by a little (tenth repair
# round, on eco9.odb)
#
# eco9's session, and the partial sign-off run of final-19, read setup
# -3.0 ps at SS on one endpoint, tree/level_e2[87], and +5.2 ps on its
# neighbour tree/level_e2[91], both at the end of the same path out of
# g_tile[4] (the tile's 426 ps clock-to-output arc, two repeaters, eleven
# gates of the adder, two buffers; no wire over 23 ps). The tile
# flip-flop that launches it is clocked about 45 ps after the register
# (DR-11). The two registers have 15.9 and 16.3 ps of hold at FF on their
# scan inputs (both modes) and 370 and 431 ps of setup on the paths they
# launch, so their capture clock can come a little later.
#
# Here:
# 1. Each register whose data input is under ECO10_SETUP_WANT at SS is
#    chosen if every path into it has at least ECO10_HOLD_MIN of hold at
#    FF and every path out of it at least ECO10_OUT_SETUP_MIN of setup at
#    SS; a tile, a macro or a latch is not.
# 2. One buffer (ECO10_DELAY_CELL) goes between its clock leaf and its
#    clock pin, beside the register, and drives that pin alone. Its
#    delay is read at once with the new nets unwired: a register whose
#    hold at FF would fall under ECO10_HOLD_KEEP, or whose setup would
#    not rise, gets its clock pin back on the leaf and loses its buffer.
#    With none kept, the input database is passed on.
# 3. The buffers are legalised with every other cell held in place; the
#    leaf net and the buffer's output net are routed in guides from the
#    leaf's old wire, joined to each pin, with no global route.
# 4. Detailed route; the routed lengths are reported; the database is
#    written.
# 5. The routed top is extracted in this session, and its setup at SS,
#    hold at FF and slew, and the chosen registers' slacks, are reported
#    for the record: the final stage's extraction and the sign-off are
#    what count.
#
# Hold in this session is the functional SDC's with the flow's settings
# (scan_en left free, so that the scan inputs' hold is timed with the data
# inputs'); the shift mode clocks these registers by the same clk, with the
# same 8 ps of hold uncertainty.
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
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# Port budgets and hold between the clocks, as eco4.tcl sets them
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_cells scan_lockup_*]

proc ps {value} {
  if {$value eq ""} { return "(no path)" }
  return [format %.1f $value]
}
proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }
proc timing_line {} {
  return [format "setup %s ps, hold %s ps, %d slew violations" [ps [sta::worst_slack -max]] \
    [ps [sta::worst_slack -min]] [sta::max_slew_violation_count]]
}
utl::info FLW 1401 "ECO10 input: [timing_line]"

set want $::env(ECO10_SETUP_WANT)
set hold_min $::env(ECO10_HOLD_MIN)
set hold_keep $::env(ECO10_HOLD_KEEP)
set out_setup_min $::env(ECO10_OUT_SETUP_MIN)
set delay_cell $::env(ECO10_DELAY_CELL)
if {[[ord::get_db] findMaster $delay_cell] eq "NULL"} { utl::error FLW 1402 "ECO10: no master $delay_cell" }

# Routed length of a wire by layer, in dbu: a dict layer -> length
proc layer_lengths {wire} {
  set lengths [dict create]
  if {$wire eq "NULL"} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne "" && $layer ne ""} {
        lassign $last lx ly
        dict incr lengths $layer [expr {abs($x - $lx) + abs($y - $ly)}]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set l [$decoder getLayer]
      if {$l ne "NULL"} { set layer [$l getName] }
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set last ""
      set l [$decoder getLayer]
      if {$l ne "NULL"} { set layer [$l getName] }
    } else {
      set last ""
    }
  }
  return $lengths
}
proc total_length {lengths} {
  set total 0
  dict for {l v} $lengths { incr total $v }
  return $total
}
proc lengths_text {lengths} {
  set parts {}
  foreach l [lsort [dict keys $lengths]] { lappend parts "$l [um [dict get $lengths $l]]" }
  return [join $parts ", "]
}

# Gcells and guides, as in eco4.tcl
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
    set top [expr {max(4, [tcl::mathfunc::max 1 {*}[lmap p $pins {lindex $p 2}]] + 1)}]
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

# Net signatures and drawn masters, as eco4.tcl takes them: a net whose
# pins change loses its wire and is routed again
proc drawn_master {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} drawn
  return $drawn
}
proc net_signature {net} {
  set parts [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    string cat [$inst getName] / [[$iterm getMTerm] getName] @ [$inst getLocation] [$inst getOrient] [drawn_master $inst]
  }]
  return [lsort [concat $parts [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set before [dict create]
set old_guides [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [drawn_master $inst]
}
# Row boxes and the nearest point over a row, as eco4.tcl
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_index [dict create]
foreach row [$block getRows] {
  set b [$row getBBox]
  dict lappend row_index [expr {[$b yMin] / $row_height}] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
proc snap_to_row {x y reach} {
  set best ""
  set bestd 0
  set h $::row_height
  for {set k [expr {($y - $reach) / $h - 1}]} {$k <= ($y + $reach) / $h + 1} {incr k} {
    if {![dict exists $::row_index $k]} continue
    foreach b [dict get $::row_index $k] {
      lassign $b x0 y0 x1 y1
      set sx [expr {min(max($x, $x0 + 500), $x1 - 500)}]
      set sy [expr {min(max($y, $y0), $y1 - $h)}]
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$d <= $reach && ($best eq "" || $d < $bestd)} { set best [list $sx $sy]; set bestd $d }
    }
  }
  return $best
}
remove_fillers

# ---------------------------------------------------------------------------
# 1. The registers
# Worst slack of the paths that find_timing_paths returns for args, or ""
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
proc slacks {cell} {
  return [list [worst -path_delay max -scenes slow -to $cell] [worst -path_delay min -scenes fast -to $cell] \
    [worst -path_delay max -scenes slow -from $cell]]
}
set endpoints [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $want -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
}
utl::info FLW 1403 "ECO10: [dict size $endpoints] endpoints under [ps $want] ps at SS"
set chosen {}
dict for {name entry} $endpoints {
  lassign $entry pin slack
  set cell [get_cells -quiet -of $pin]
  set inst [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] \
      || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    utl::info FLW 1404 "ECO10: $name ([ps $slack] ps) passed over: not a flip-flop of the top"
    continue
  }
  lassign [slacks $cell] in_setup in_hold out_setup
  if {$in_hold eq "" || $in_hold < $hold_min} {
    utl::info FLW 1405 "ECO10: $name ([ps $slack] ps) passed over: hold at FF [ps $in_hold] ps"
    continue
  }
  if {$out_setup ne "" && $out_setup < $out_setup_min} {
    utl::info FLW 1406 "ECO10: $name ([ps $slack] ps) passed over: setup of the paths it launches [ps $out_setup] ps"
    continue
  }
  utl::info FLW 1407 "ECO10: [get_full_name $cell] chosen: setup [ps $in_setup] ps, hold at FF [ps $in_hold] ps, setup of the paths it launches [ps $out_setup] ps"
  lappend chosen [list $inst $cell $in_setup $in_hold $out_setup]
}
# Nothing to do (a rebuild from a clean checkout need not meet the case
# that this round was written for): the input database is passed on
# byte for byte, fillers and wires as they were.
if {![llength $chosen]} {
  utl::info FLW 1408 "ECO10: no register chosen; input database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 2. A delay buffer at each chosen register's clock pin
set buffers {}
set old_guides [dict create]
foreach entry $chosen {
  lassign $entry inst cell in_setup in_hold out_setup
  set ck [$inst findITerm CLK]
  set leaf [$ck getNet]
  if {$leaf eq "NULL"} { utl::error FLW 1409 "ECO10: [$inst getName]/CLK is not connected" }
  if {![dict exists $old_guides [$leaf getName]]} {
    dict set old_guides [$leaf getName] [wire_guides [$leaf getWire]]
  }
  set b [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set spot [snap_to_row [expr {$x + $b}] $y [expr {15 * $dbu}]]
  if {$spot eq ""} { utl::error FLW 1410 "ECO10: no row beside [$inst getName]" }
  lassign $spot sx sy
  # From the cell found above: odb keeps the netlist's escapes in its names
  set ck_pin {}
  foreach p [get_pins -of_objects $cell] {
    if {[get_property $p lib_pin_name] eq "CLK"} { lappend ck_pin $p }
  }
  if {[llength $ck_pin] != 1} { utl::error FLW 1430 "ECO10: no pin [$inst getName]/CLK" }
  insert_buffer -buffer_cell $delay_cell -load_pins $ck_pin \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name eco10_clock_delay -net_name eco10_clock_delay_net
  set made ""
  foreach it [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$it isOutputSignal]} { set made [$it getInst] }
  }
  if {$made eq "" || ![string match *eco10_clock_delay* [$made getName]]} { utl::error FLW 1411 "ECO10: no buffer found at [$inst getName]/CLK" }
  lappend buffers [list [$made getName] [$leaf getName] $inst $cell $in_setup $in_hold $out_setup]
}
# The new nets are unwired here: their wire is short, and the leaf's
# extracted wire still stands for the leaf
# A register whose buffer fails is given back its clock pin on the leaf,
# and the buffer and its net are removed. The rest are read again until a
# reading takes none out, since a buffer removed changes its neighbours'
# slacks (on eco9 of final-21, tree/level_e2[86] read 14.8 ps of hold at
# FF with the buffers of its three neighbours in, 6.9 ps without them).
proc take_back {entry} {
  lassign $entry bname leaf_name inst
  set buffer [$::block findInst $bname]
  set ck [$inst findITerm CLK]
  set out_net [$ck getNet]
  $ck disconnect
  $ck connect [$::block findNet $leaf_name]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
}
for {set pass 1} {[llength $buffers]} {incr pass} {
  set kept {}
  set dropped 0
  foreach entry $buffers {
    lassign $entry bname leaf_name inst cell in_setup in_hold out_setup
    lassign [slacks $cell] new_setup new_hold new_out
    utl::info FLW 1412 "ECO10: $bname on [$inst getName]/CLK from $leaf_name: setup [ps $in_setup] -> [ps $new_setup] ps, hold at FF [ps $in_hold] -> [ps $new_hold] ps, setup of the paths it launches [ps $out_setup] -> [ps $new_out] ps"
    if {$new_hold < $hold_keep || $new_setup <= $in_setup} {
      utl::warn FLW 1413 "ECO10: [$inst getName]: hold at FF would be [ps $new_hold] ps (keep [ps $hold_keep]), setup [ps $in_setup] -> [ps $new_setup] ps; its buffer is taken out"
      take_back $entry
      incr dropped
    } else {
      lappend kept $entry
    }
  }
  set buffers $kept
  if {!$dropped} break
  utl::info FLW 1431 "ECO10: reading $pass took $dropped buffers out, [llength $buffers] kept"
}
if {![llength $buffers]} {
  utl::info FLW 1432 "ECO10: no buffer kept; input database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 3. Legalise the buffers; guides from the leaves' old wires
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set iname [$inst getName]
  if {[dict exists $masters $iname] && [dict get $masters $iname] eq [drawn_master $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moving [list $inst [$inst getLocation]]
  }
}
if {[llength $moving] != [llength $buffers]} {
  utl::error FLW 1415 "ECO10: [llength $moving] new or changed cells, [llength $buffers] buffers inserted"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
foreach entry $moving {
  lassign $entry inst loc
  lassign $loc x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  utl::info FLW 1416 "ECO10: [$inst getName] legalised at ([um $x1], [um $y1]), [um $d] um from where it was put"
  if {$d > 10 * $dbu} { utl::error FLW 1417 "ECO10: [$inst getName] moved [um $d] um by the legaliser" }
}
set routed_again {}
foreach entry $buffers {
  lassign $entry bname leaf_name
  set inst [$block findInst $bname]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[$in_net getName] ne $leaf_name} { utl::error FLW 1418 "ECO10: $bname is not on $leaf_name" }
  set boxes [dict get $old_guides $leaf_name]
  foreach net [list $in_net $out_net] {
    if {[$net getName] in $routed_again} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    make_guides $net $boxes
    lappend routed_again [$net getName]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $routed_again} continue
  if {[dict exists $before $name] && [dict get $before $name] ne [net_signature $net]} {
    utl::error FLW 1419 "ECO10: $name changed pins but was not chosen"
  }
}
utl::info FLW 1420 "ECO10: [llength $routed_again] nets to route in guides from the leaves' old wires"

if {[info exists ::env(ECO10_PLAN_ONLY)] && $::env(ECO10_PLAN_ONLY)} {
  utl::warn FLW 1421 "ECO10: ECO10_PLAN_ONLY is set; database written unrouted"
  write_db $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 4. Detailed route, then the routed lengths
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco10_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco10_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set unrouted 0
foreach name $routed_again {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    utl::warn FLW 1422 "ECO10: $name has no wire after the detailed route"
    incr unrouted
    continue
  }
  set box [$net getTermBBox]
  utl::info FLW 1423 "ECO10: $name routed on [um [total_length [layer_lengths [$net getWire]]]] um ([lengths_text [layer_lengths [$net getWire]]]) for pins [um [expr {[$box dx] + [$box dy]}]] um apart"
}
if {$unrouted} { utl::error FLW 1424 "ECO10: $unrouted nets left without wire" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# 5. For the record: the routed top extracted, setup at SS, hold at FF,
#    slew, and the chosen registers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco10_session.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco10_session.spef
}
utl::info FLW 1425 "ECO10 after extraction in this session: [timing_line]"
foreach entry $buffers {
  lassign $entry bname leaf_name inst cell in_setup in_hold out_setup
  set iname [$inst getName]
  lassign [slacks $cell] new_setup new_hold new_out
  utl::info FLW 1426 "ECO10: $iname after extraction: setup [ps $new_setup] ps, hold at FF [ps $new_hold] ps, setup of the paths it launches [ps $new_out] ps"
}
report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
