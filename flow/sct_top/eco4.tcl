# Fourth repair round on the third one (eco3.odb): repeaters at the tiles'
# outputs
#
# On the tile views that carry the tile's routed wires, the sign-off of
# final-13 (eco3-1) missed setup by 95.8 ps on 180 paths, every one from a
# tile's partial-sum output (ps_e0, ps_e2) into the adder tree's first
# registers, and slew at 9 pins, all on nets driven by a tile output (the
# scan nets between tiles and two partial sums). The tile's output ports
# are driven inside the tile by small buffers (about 137 ps of transition
# at 23 fF at SS in the view), and each of these nets runs from the tile's
# edge to the spine: g_tile[15].tile/ps_e0[3] drove 26.7 fF and reached
# its load with 187 ps of slew, and the tile's clock-to-output arc at that
# load is about 55 ps longer than at 1.4 fF.
#
# Here:
# 1. Each tile output whose worst setup slack at SS is under
#    ECO4_SETUP_WANT and whose routed net is at least ECO4_LENGTH_MIN um
#    long, or whose net has a pin within ECO4_SLEW_MARGIN of the slew
#    limit, gets a repeater (ECO4_REPEATER_CELL) at the tile's pin: the
#    tile then drives only the repeater's input, and the repeater drives
#    the net's wire to its loads.
# 2. Setup by repair_timing's moves ECO4_SEQUENCE (sizing and
#    threshold-voltage swaps, no new buffers) for the endpoints under
#    ECO4_SETUP_MARGIN; a changed cell that leaves hold under
#    ECO4_HOLD_KEEP gets its master back, as in eco3.tcl.
# 3. Hold repair on the result, its buffers beside their loads
#    (hold_place.tcl).
# 4. The new and resized cells are legalised with every other cell held
#    in place; the nets whose pins changed lose their wires and are
#    routed again by the detailed router alone, in route guides made from
#    their old wires (a repeater's output net from the wire of the net it
#    took over) and joined to each pin, so that they keep their old
#    course; each is checked for a detour. With no wire removed and no
#    new net, the database is written without a detailed route.
#
# Parasitics: the SPEF extracted from eco3.odb (eco_extract.tcl), read
# again once the repeaters stand, so that the two nets of each repeater
# carry no extracted wire (the reader leaves a net whose driver changed
# unannotated); each is given the capacitance of its expected wire with
# set_load, 0.18 fF/um as eco2.tcl: the tile's side over its pins'
# spread, the repeater's side over the old net's routed length. A lumped
# load leaves out the wire's resistance, so these paths read fast here:
# eco4-5's session read setup +10.2 ps where the sign-off of the top it
# gave (final-14) read -63.2 ps. The final stage's extraction and the
# sign-off read the routed wires.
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

# Port budgets and hold between the clocks, as eco.tcl, eco2.tcl and
# eco3.tcl set them
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_cells scan_lockup_*]

proc ps {value} { return [format %.1f $value] }
proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }
proc timing_line {} {
  return [format "setup %s ps, hold %s ps, %d slew violations" [ps [sta::worst_slack -max]] \
    [ps [sta::worst_slack -min]] [sta::max_slew_violation_count]]
}
# Worst slack of the paths through a pin, over every path group
proc worst_through {pin min_max} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1] {
    set s [get_property $path slack]
    if {$worst eq "" || $s < $worst} { set worst $s }
  }
  return $worst
}
set tiles [get_cells -quiet g_tile*]
if {![llength $tiles]} { utl::error FLW 1000 "ECO4: no tile instances (g_tile*) found" }
utl::info FLW 1001 "ECO4 input: [timing_line]"

# Net signatures, as eco2.tcl and eco3.tcl take them: a net whose pins,
# places or drawn masters change loses its wires and is routed again.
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
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [drawn_master $inst]
}
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set total 0
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    switch -- $op \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {$last ne ""} {
          lassign $last lx ly
          incr total [expr {abs($x - $lx) + abs($y - $ly)}]
        }
        set last [list $x $y]
      } \
      default { set last "" }
  }
  return $total
}

# Route guides from a routed wire: {layer i0 j0 i1 j1} in gcells, one for
# each segment and two for each via (its bottom and top layers)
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
# A pin's gcell and its layer (the highest layer of its shapes)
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
# Guides for a net to be routed again: the given boxes, and for each pin
# a box from its gcell to the nearest gcell of those boxes, on every layer
# from the pin's up to that box's layer and one above. A net with no boxes
# gets one box over its pins' gcells on the layers from M1 to one above
# its highest pin, and at least M4.
proc make_guides {net boxes} {
  set pins {}
  foreach it [$net getITerms] { lappend pins [pin_access $it] }
  set all $boxes
  # Every gcell that a pin's shape touches, and one more round it, on
  # the layers from M1 to the pin's own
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
  } else {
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

remove_fillers

# ---------------------------------------------------------------------------
# 1. Repeaters at the tiles' outputs
#
# Row boxes, the sites that the legaliser can use, indexed by row height
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_index [dict create]
foreach row [$block getRows] {
  set b [$row getBBox]
  dict lappend row_index [expr {[$b yMin] / $row_height}] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
# The nearest point over a row within reach (dbu), or "" if none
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
proc driver_of {pin} {
  set net [sta::sta_to_db_net [get_nets -of $pin]]
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return [$it getInst] }
  }
  return NULL
}
set wire_cap_per_um 0.18
proc load_new_net {net} {
  set box [$net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double($::dbu)}]
  set_load [expr {$length * $::wire_cap_per_um}] [get_nets [$net getName]]
  return $length
}

# Pins within ECO4_SLEW_MARGIN of the limit, on the extracted wires
set slew_limit 320.0
set_max_transition [expr {$slew_limit - $::env(ECO4_SLEW_MARGIN)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_nets [dict create]
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set spin [get_pins -quiet $pin]
  if {$spin eq ""} continue
  set net [get_nets -quiet -of $spin]
  if {$net eq ""} continue
  dict set slew_nets [get_full_name $net] $pin
}

set want $::env(ECO4_SETUP_WANT)
set length_min [expr {$::env(ECO4_LENGTH_MIN) * $dbu}]
set cell $::env(ECO4_REPEATER_CELL)
if {[[ord::get_db] findMaster $cell] eq "NULL"} { utl::error FLW 1002 "ECO4: no master $cell" }
set reach [expr {15 * $dbu}]
# Choose first, on the extracted wires, then insert
set chosen {}
set by_setup 0
set by_slew 0
foreach tile $tiles {
  foreach pin [get_pins -of $tile -filter "direction == output"] {
    set net [get_nets -quiet -of $pin]
    if {$net eq ""} continue
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet getWire] eq "NULL" || [llength [$dbnet getBTerms]]} continue
    if {![llength [get_pins -quiet -of $net -filter "direction == input"]]} continue
    set length [routed_length [$dbnet getWire]]
    if {[dict exists $slew_nets [get_full_name $net]]} {
      set reason "slew at [dict get $slew_nets [get_full_name $net]]"
      incr by_slew
    } else {
      set s [get_property $pin slack_max]
      if {$s eq "" || $s >= $want || $length < $length_min} continue
      set reason "setup [ps $s] ps"
      incr by_setup
    }
    lappend chosen [list [get_full_name $pin] $length $reason]
  }
}
utl::info FLW 1017 "ECO4: [llength $chosen] tile outputs chosen ($by_setup for setup under [ps $want] ps on at least [um $length_min] um of wire, $by_slew for slew)"

set repeated 0
set new_nets {}
# The old wire of each chosen net, as route guides for the repeater's side
# (section 4)
set saved_guides [dict create]
set saved_length [dict create]
foreach entry $chosen {
  set dbnet [sta::sta_to_db_net [get_nets -of [get_pins [lindex $entry 0]]]]
  dict set saved_guides [$dbnet getName] [wire_guides [$dbnet getWire]]
  dict set saved_length [$dbnet getName] [lindex $entry 1]
}
foreach entry $chosen {
  lassign $entry pname length reason
  set pin [get_pins $pname]
  set net [get_nets -of $pin]
  set dbnet [sta::sta_to_db_net $net]
  set pin_iterm ""
  foreach it [$dbnet getITerms] {
    if {[$it isOutputSignal]} { set pin_iterm $it }
  }
  set box [$pin_iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spot [snap_to_row $x $y $reach]
  if {$spot eq ""} {
    utl::warn FLW 1003 "ECO4: $pname ($reason): no row within [um $reach] um of the pin; left as it is"
    continue
  }
  lassign $spot sx sy
  set name sct_tout_$repeated
  # Without load pins the repeater goes after the driver: the tile's pin
  # moves to a new net that ends at the repeater's input
  insert_buffer -buffer_cell $cell -net $net \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name $name -net_name ${name}_in
  set in_net [sta::sta_to_db_net [get_nets -of $pin]]
  set made ""
  foreach it [$in_net getITerms] {
    if {[$it isInputSignal]} { set made [$it getInst] }
  }
  if {$made eq ""} { utl::error FLW 1018 "ECO4: no repeater found on the new net of $pname" }
  set out_net [[$made findITerm Y] getNet]
  lappend new_nets [list [$in_net getName] [$out_net getName] $length]
  utl::info FLW 1004 "ECO4: [$made getName] at $pname ($reason), at ([um $sx], [um $sy]), old net routed on [um $length] um"
  incr repeated
}
# The extracted wires again, then the loads of the repeaters' nets
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
foreach entry $new_nets {
  lassign $entry in_name out_name length
  load_new_net [$block findNet $in_name]
  set_load [expr {$length / double($dbu) * $wire_cap_per_um}] [get_nets $out_name]
}
utl::info FLW 1005 "ECO4: $repeated repeaters at tile outputs"
utl::info FLW 1006 "ECO4 after the repeaters: [timing_line]"

# ---------------------------------------------------------------------------
# 2. Sizing and threshold-voltage swaps for setup
set hold_keep $::env(ECO4_HOLD_KEEP)
set vt_before [dict create]
foreach inst [$block getInsts] {
  dict set vt_before [$inst getName] [[$inst getMaster] getName]
}
# repair_timing runs inside an incremental global route, as in eco.tcl and
# eco2.tcl: outside one, this OpenROAD stops on its first change (signal
# 11 in grt::GlobalRouter::addDirtyNet; run1, make signoff on c96a27c,
# in eco3.tcl). The route ends before step 4 makes its own guides.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO4_SETUP_MARGIN) -sequence $::env(ECO4_SEQUENCE) -skip_last_gasp -verbose
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $vt_before $name]} continue
  set was [dict get $vt_before $name]
  if {$was eq [[$inst getMaster] getName]} continue
  set worst ""
  foreach pin [get_pins -quiet -of [get_cells [$inst getName]] -filter "direction == output"] {
    set s [worst_through $pin min]
    if {$s ne "" && ($worst eq "" || $s < $worst)} { set worst $s }
  }
  if {$worst ne "" && $worst < $hold_keep} {
    $inst swapMaster [[ord::get_db] findMaster $was]
    incr undone
    utl::info FLW 1007 "ECO4: change of $name ($was) undone: hold [ps $worst] ps"
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $vt_before $name] && [dict get $vt_before $name] ne [[$inst getMaster] getName]} { incr swapped }
}
utl::info FLW 1008 "ECO4: $swapped cells resized or swapped to another threshold voltage, $undone changes undone"
utl::info FLW 1009 "ECO4 after the swaps: [timing_line]"

# ---------------------------------------------------------------------------
# 3. Hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(SCT_BLOCK_DIR)/hold_place.tcl
place_hold_buffers_at_loads $masters
utl::info FLW 1010 "ECO4 after hold repair: [timing_line]"
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# ---------------------------------------------------------------------------
# 4. Legalise the new cells only, then route the nets that changed
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [drawn_master $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moving [list $inst [$inst getLocation]]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set far_moves 0
foreach entry $moving {
  lassign $entry inst loc
  lassign $loc x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$d > 10 * $dbu} {
    utl::warn FLW 1011 "ECO4: [$inst getName] moved [um $d] um by the legaliser"
    incr far_moves
  }
}
utl::info FLW 1012 "ECO4: [llength $moving] new cells legalised, $far_moves moved more than 10 um, [llength $locked] held in place"

# Each net whose pins changed is routed again in guides taken from its
# old wire (and, for a repeater's output, from the wire of the net that it
# took over), joined to each of its pins; no global route runs, so no net
# that kept its pins moves. (A trial with the incremental global route,
# eco4-1, routed 34 of these nets on 2.5 to 3.5 times their pins' spread
# through the spine, and the final stage's report read setup -633 ps.)
set touched 0
set guided_new 0
set old_length [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    # A net of one pin has nothing to route; guides on it stop the
    # router (DRT-0222)
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    utl::warn FLW 1019 "ECO4: [$net getName] has one pin only; left without wire or guides"
    continue
  }
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    set boxes [wire_guides [$net getWire]]
    dict set old_length $name [routed_length [$net getWire]]
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
  if {[dict exists $saved_guides $name]} {
    set boxes [concat $boxes [dict get $saved_guides $name]]
  }
  if {![llength $boxes]} { incr guided_new }
  make_guides $net $boxes
}
utl::info FLW 1013 "ECO4: wires of $touched touched nets removed; $guided_new new nets guided over their pins"

if {[info exists ::env(ECO4_PLAN_ONLY)] && $::env(ECO4_PLAN_ONLY)} {
  utl::warn FLW 1014 "ECO4: ECO4_PLAN_ONLY is set; database written unrouted"
  write_db $::env(ECO_OUTPUT)
  exit
}

if {$touched == 0 && $guided_new == 0} {
  utl::info FLW 1511 "ECO4: no wire removed and no new net; written without a detailed route"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(ECO_OUTPUT)
  exit
}

# Through eco_route.tcl: after DRT-1231 the pin's net is routed again from
# its old wire and the router run again, and a route that ends with
# markers is routed again in a session of its own (the make, eco_reroute.tcl).
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco4_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco4_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# Routed length of each net that the round routed, against its pins'
# spread: a long detour shows here before sign-off reads it
set detours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set box [$net getTermBBox]
  set spread [expr {[$box dx] + [$box dy]}]
  set length [routed_length [$net getWire]]
  set was ""
  if {[dict exists $old_length $name]} { set was [dict get $old_length $name] }
  if {[dict exists $saved_length $name]} { set was [dict get $saved_length $name] }
  if {($spread > 20 * $dbu && $length > 2.5 * $spread) || ($was ne "" && $length > 1.3 * $was + 10 * $dbu)} {
    utl::warn FLW 1015 "ECO4: $name routed on [um $length] um for pins [um $spread] um apart[expr {$was ne "" ? ", [um $was] um before" : ""}]"
    incr detours
  }
}
utl::info FLW 1016 "ECO4: $detours routed nets over 2.5 times their pins' spread or 1.3 times their old wire"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
