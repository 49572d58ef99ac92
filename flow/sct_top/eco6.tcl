# Layer promotion on the top's failing paths (sixth repair round, on
# eco5.odb)
#
# On final-14's extracted wires (sign-off: setup -63.2 ps at SS on 82
# paths), 81 of the 82 failing paths cross at least one net whose wire
# alone takes 20 ps or more, and there are only 24 such nets. The worst
# path: the repeater at g_tile[4].tile/ps_e2[24] drives 29.9 fF over
# 141.7 um of pin spread, 96 um of it on M3, and its wire takes 72.3 ps
# and leaves 220 ps of slew at the mask gate; further on, the adder's last
# XOR drives 30.6 fF to its register, 52.2 ps of wire and 227 ps of slew
# at D, where the register's setup time grows to 48.5 ps. Sizing has
# reached the largest masters on these drivers (eco5's session stayed at
# -36.2 ps on tree/level_e2[86] from its 32nd move on), and the delay is
# in the wire's resistance: M2 and M3 carry 46 and 36 ohm/um in the
# platform's table, M6 and M7 12 and 13.
#
# The flat run of final-14 also reads hold -0.7 ps at FF on the path from
# the top's reset register resets/tile_rst_n[10] into tile 10's first
# flip-flop behind rst_n, where the tile's view gives 8.8 ps at the tile's
# pin: the view is about 9.5 ps optimistic on that input.
#
# Here, with no existing cell moved or resized:
# 1. Each tile input whose hold slack at FF (on the tile views) is under
#    ECO6_TILE_HOLD_WANT, and whose setup slack is at least
#    ECO6_TILE_HOLD_SETUP_KEEP, gets a buffer (ECO6_HOLD_CELL) beside the
#    tile's pin, which it alone drives.
# 2. Each net on a path under ECO6_SETUP_WANT at SS whose wire from the
#    path's driver to the path's next pin takes at least
#    ECO6_WIRE_DELAY_MIN, on a routed length of at least ECO6_LENGTH_MIN
#    um with less than half of it on ECO6_LAYERS already, is chosen.
# 3. The new buffers are legalised with every other cell held in place.
#    Each chosen net loses its wire and gets route guides over the same
#    gcells as its old wire, on ECO6_LAYERS only, joined to each pin on
#    every layer from the pin's up, so that the detailed router takes it up
#    the via stack to the upper layers and along the old course; the nets
#    of the hold buffers are routed in guides from their old wire, or over
#    their pins (as eco4.tcl). No global route runs; the detailed router
#    can still move other nets' wires while it clears its markers (eco6-1
#    moved 39, none by more than 10% in length).
# 4. Detailed route; each routed net's length by layer and any detour is
#    reported; the database is written.
# 5. The routed top is extracted in this session after the database is
#    written (extraction reorders wires, see eco_extract.tcl) and its
#    setup at SS and hold at FF are reported, for the record: the final
#    stage's extraction and the sign-off are what count.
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

proc ps {value} { return [format %.1f $value] }
proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }
proc timing_line {} {
  return [format "setup %s ps, hold %s ps, %d slew violations" [ps [sta::worst_slack -max]] \
    [ps [sta::worst_slack -min]] [sta::max_slew_violation_count]]
}
utl::info FLW 1101 "ECO6 input: [timing_line]"

set want $::env(ECO6_SETUP_WANT)
set wire_min $::env(ECO6_WIRE_DELAY_MIN)
set length_min [expr {$::env(ECO6_LENGTH_MIN) * $dbu}]
set layers [split $::env(ECO6_LAYERS) ,]
set path_count $::env(ECO6_PATH_COUNT)
foreach l $layers {
  set tl [$tech findLayer $l]
  if {$tl eq "NULL" || [$tl getType] ne "ROUTING"} { utl::error FLW 1102 "ECO6: $l is not a routing layer" }
}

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
# 1. Hold buffers at tile inputs
set tiles [get_cells -quiet g_tile*]
if {![llength $tiles]} { utl::error FLW 1114 "ECO6: no tile instances (g_tile*) found" }
set hold_want $::env(ECO6_TILE_HOLD_WANT)
set hold_setup_keep $::env(ECO6_TILE_HOLD_SETUP_KEEP)
set hold_cell $::env(ECO6_HOLD_CELL)
if {[[ord::get_db] findMaster $hold_cell] eq "NULL"} { utl::error FLW 1115 "ECO6: no master $hold_cell" }
set reach [expr {15 * $dbu}]
set hold_pins {}
foreach tile $tiles {
  foreach pin [get_pins -of $tile -filter "direction == input"] {
    set s [get_property $pin slack_min]
    if {$s eq "" || $s >= $hold_want} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $hold_setup_keep} {
      utl::warn FLW 1116 "ECO6: [get_full_name $pin] hold [ps $s] ps, setup [ps $setup] ps: no hold buffer"
      continue
    }
    lappend hold_pins [list [get_full_name $pin] $s $setup]
  }
}
set held 0
foreach entry $hold_pins {
  lassign $entry pname s setup
  set pin [get_pins $pname]
  set dbnet [sta::sta_to_db_net [get_nets -of $pin]]
  dict set old_guides [$dbnet getName] [wire_guides [$dbnet getWire]]
  set tile_iterm [sta::sta_to_db_pin $pin]
  if {$tile_iterm eq "" || $tile_iterm eq "NULL"} { utl::error FLW 1117 "ECO6: no pin $pname in the database" }
  set box [$tile_iterm getBBox]
  set spot [snap_to_row [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
  if {$spot eq ""} { utl::error FLW 1118 "ECO6: no row within [um $reach] um of $pname" }
  lassign $spot sx sy
  set name sct_thold_$held
  insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  utl::info FLW 1119 "ECO6: hold buffer at $pname (hold [ps $s] ps, setup [ps $setup] ps), at ([um $sx], [um $sy])"
  incr held
}
utl::info FLW 1120 "ECO6: $held hold buffers at tile inputs with hold under [ps $hold_want] ps"
if {$held} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  foreach entry $hold_pins {
    set pin [get_pins [lindex $entry 0]]
    utl::info FLW 1121 "ECO6: [lindex $entry 0] now hold [ps [get_property $pin slack_min]] ps, setup [ps [get_property $pin slack_max]] ps (new nets without wire)"
  }
}

# ---------------------------------------------------------------------------
# 2. The nets: wire delay along the failing paths, read from the path
#    report (delay of each input pin = the wire from its net's driver)
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -slack_max $want -group_path_count $path_count -endpoint_path_count 1 \
  -fields {input_pins} -digits 2
set report [sta::redirect_string_end]
set paths 0
set paths_with 0
set chosen [dict create]
set skipped [dict create]
set on_path 0
set driver ""
foreach line [split $report "\n"] {
  if {[string match "Startpoint:*" $line]} {
    incr paths
    set on_path 1
    set driver ""
    set found 0
    continue
  }
  if {[string match "*data arrival time*" $line]} {
    if {$on_path && $found} { incr paths_with }
    set on_path 0
    continue
  }
  if {!$on_path} continue
  if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$} $line -> delay arrival pin_name]} continue
  set pin [get_pins -quiet [escaped $pin_name]]
  if {$pin eq ""} { set driver ""; continue }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
    continue
  }
  if {$driver eq "" || $delay < $wire_min} { set driver ""; continue }
  set net [get_nets -quiet -of $pin]
  set dbnet [sta::sta_to_db_net $net]
  set driver ""
  set name [$dbnet getName]
  set found 1
  if {[dict exists $chosen $name] || [dict exists $skipped $name]} continue
  if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet getWire] eq "NULL" || [llength [$dbnet getBTerms]]} {
    dict set skipped $name "not a routed signal net between cells"
    continue
  }
  set lengths [layer_lengths [$dbnet getWire]]
  set total [total_length $lengths]
  set upper 0
  foreach l $layers {
    if {[dict exists $lengths $l]} { incr upper [dict get $lengths $l] }
  }
  if {$total < $length_min} {
    dict set skipped $name "routed on [um $total] um"
    continue
  }
  if {2 * $upper >= $total} {
    dict set skipped $name "[um $upper] of [um $total] um on $layers already"
    continue
  }
  dict set chosen $name [list $pin_name [ps $delay] $lengths]
}
utl::info FLW 1103 "ECO6: $paths paths under [ps $want] ps at SS, $paths_with with a wire of at least [ps $wire_min] ps; [dict size $chosen] nets chosen, [dict size $skipped] passed over"
dict for {name why} $skipped {
  utl::info FLW 1104 "ECO6: $name passed over: $why"
}
# Nothing to do (a rebuild from a clean checkout need not meet the case
# that this round was written for): the input database is passed on
# byte for byte, fillers and wires as they were.
if {![dict size $chosen]} {
  utl::info FLW 1105 "ECO6: no net to promote; input database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 3. Guides on the upper layers over each chosen net's old course;
#    the hold buffers legalised and their nets guided
set max_row [expr {[llength $gy] - 2}]
dict for {name entry} $chosen {
  lassign $entry pin_name delay lengths
  set dbnet [$block findNet $name]
  set boxes {}
  foreach box [wire_guides [$dbnet getWire]] {
    lassign $box l i0 j0 i1 j1
    foreach target $layers {
      lappend boxes [list $target $i0 $j0 $i1 $j1]
    }
  }
  set boxes [lsort -unique $boxes]
  odb::dbWire_destroy [$dbnet getWire]
  set count [make_guides $dbnet $boxes]
  utl::info FLW 1106 "ECO6: $name (wire to $pin_name $delay ps; [lengths_text $lengths]): $count guides"
}

# The hold buffers legalised, every other cell held in place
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
if {[llength $moving] != $held} {
  utl::error FLW 1122 "ECO6: [llength $moving] new or changed cells, $held hold buffers inserted"
}
if {$held} { detailed_placement }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
foreach entry $moving {
  lassign $entry inst loc
  lassign $loc x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$d > 10 * $dbu} { utl::error FLW 1123 "ECO6: [$inst getName] moved [um $d] um by the legaliser" }
}
# Nets whose pins changed (the hold buffers'), other than the chosen ones:
# guides from their old wire, or over their pins
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $chosen $name]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    set boxes [wire_guides [$net getWire]]
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $old_guides $name]} { set boxes [concat $boxes [dict get $old_guides $name]] }
  set count [make_guides $net $boxes]
  lappend changed $name
  utl::info FLW 1124 "ECO6: $name (pins changed by a hold buffer): $count guides"
}
if {$held && [llength $changed] < $held + 1} {
  utl::error FLW 1125 "ECO6: [llength $changed] nets changed by $held hold buffers"
}
utl::info FLW 1128 "ECO6: [dict size $chosen] nets to go up to [join $layers {, }], [llength $changed] nets changed by the hold buffers"

if {[info exists ::env(ECO6_PLAN_ONLY)] && $::env(ECO6_PLAN_ONLY)} {
  utl::warn FLW 1107 "ECO6: ECO6_PLAN_ONLY is set; database written unrouted"
  write_db $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 4. Detailed route of the chosen nets, then their lengths by layer
# Through eco_route.tcl: after DRT-1231 the pin's net is routed again from
# its old wire and the router run again, and a route that ends with
# markers is routed again in a session of its own (the make, eco_reroute.tcl).
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco6_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco6_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set detours 0
set unrouted 0
dict for {name entry} $chosen {
  lassign $entry pin_name delay before
  set dbnet [$block findNet $name]
  if {[$dbnet getWire] eq "NULL"} {
    utl::warn FLW 1108 "ECO6: $name has no wire after the detailed route"
    incr unrouted
    continue
  }
  set after [layer_lengths [$dbnet getWire]]
  set was [total_length $before]
  set now [total_length $after]
  if {$now > 1.3 * $was + 10 * $dbu} {
    utl::warn FLW 1109 "ECO6: $name routed on [um $now] um, [um $was] um before"
    incr detours
  }
  utl::info FLW 1110 "ECO6: $name now [lengths_text $after] (before [lengths_text $before])"
}
utl::info FLW 1111 "ECO6: [dict size $chosen] nets routed again, $detours longer than 1.3 times their old wire, $unrouted without wire"
if {$unrouted} { utl::error FLW 1112 "ECO6: $unrouted nets left without wire" }
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { utl::error FLW 1126 "ECO6: $name has no wire after the detailed route" }
  utl::info FLW 1127 "ECO6: $name routed on [lengths_text [layer_lengths [$net getWire]]]"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# 5. For the record: the routed top extracted, setup at SS, hold at FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco6_session.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco6_session.spef
}
utl::info FLW 1113 "ECO6 after extraction in this session: [timing_line]"
report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout} -digits 1
report_worst_slack -max
report_worst_slack -min
