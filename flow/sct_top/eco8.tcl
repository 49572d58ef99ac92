# Repeaters halfway along long wires (eighth repair round, on eco7.odb)
#
# eco7's session read setup -23.0 ps at SS after its repeaters and upper
# layers, and four pins over the slew limit, each at the end of a long
# wire with a strong driver: wire4074/A (337.5 ps; the round had put a
# BUFx6f after the BUF that drove its 160 um net, which made it worse),
# g_tile[5].tile/ld_data[97] (334.5 ps), tree/_3730_/A and
# g_tile[3].tile/scan_in[4] (322.6 and 322.5 ps). The worst setup path
# runs from g_tile[4].tile/ps_e2[21]'s repeater over 39.7 fF, 53.7 ps of
# wire on M6 and M7, to a mask gate whose input slew is 165 ps. Over
# such lengths a stronger driver or a higher layer no longer helps: the
# wire itself has to be cut.
#
# Here:
# 1. Each pin within ECO8_SLEW_MARGIN of the slew limit, and each load on
#    a path under ECO8_SETUP_WANT at SS (up to ECO8_PATHS_PER_ENDPOINT
#    paths to each endpoint) whose wire from its driver takes at least
#    ECO8_WIRE_DELAY_MIN on a net routed over at least ECO8_LENGTH_MIN um,
#    is chosen.
# 2. For each chosen net, a repeater (ECO8_REPEATER_CELL) goes on its old
#    route halfway between the driver and the chosen load (the gcell of
#    the old wire whose distances to the two are nearest equal), and drives
#    the chosen load and every other load that lies nearer to it than to
#    the driver.
# 3. The repeaters are legalised with every other cell held in place; the
#    two nets of each are routed in guides from the old wire, joined to
#    each pin, with no global route.
# 4. Detailed route; the routed lengths and any detour are reported; the
#    database is written.
# 5. The routed top is extracted in this session after the database is
#    written, and its setup at SS, hold at FF and slew are reported for
#    the record: the final stage's extraction and the sign-off are what
#    count.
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
utl::info FLW 1301 "ECO8 input: [timing_line]"

set want $::env(ECO8_SETUP_WANT)
set wire_min $::env(ECO8_WIRE_DELAY_MIN)
set length_min [expr {$::env(ECO8_LENGTH_MIN) * $dbu}]
set path_count $::env(ECO8_PATH_COUNT)
set per_endpoint $::env(ECO8_PATHS_PER_ENDPOINT)
set repeater_cell $::env(ECO8_REPEATER_CELL)
if {[[ord::get_db] findMaster $repeater_cell] eq "NULL"} { utl::error FLW 1303 "ECO8: no master $repeater_cell" }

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
# 1. The loads to cut off: slew, then the failing paths
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
# A pin by its full name; the tiles' pins are looked up in a table, since
# their instance names hold brackets
set tile_pins [dict create]
foreach pin [get_pins -of [get_cells -quiet g_tile*]] {
  dict set tile_pins [get_full_name $pin] $pin
}
proc find_pin {name} {
  if {[dict exists $::tile_pins $name]} { return [dict get $::tile_pins $name] }
  return [get_pins -quiet [escaped $name]]
}
# chosen: net name -> list of {load pin name, reason}
set chosen [dict create]
set skipped [dict create]
proc consider {pin_name reason} {
  set pin [find_pin $pin_name]
  if {$pin eq ""} { utl::error FLW 1305 "ECO8: no pin $pin_name" }
  set net [get_nets -quiet -of $pin]
  set dbnet [sta::sta_to_db_net $net]
  set name [$dbnet getName]
  if {[dict exists $::skipped $name]} { return }
  if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet getWire] eq "NULL" || [llength [$dbnet getBTerms]]} {
    dict set ::skipped $name "not a routed signal net between cells"
    return
  }
  set total [total_length [layer_lengths [$dbnet getWire]]]
  if {$total < $::length_min} {
    dict set ::skipped $name "routed on [um $total] um"
    return
  }
  if {[dict exists $::chosen $name]} {
    foreach entry [dict get $::chosen $name] {
      if {[lindex $entry 0] eq $pin_name} { return }
    }
  }
  dict lappend ::chosen $name [list $pin_name $reason]
}
set slew_limit 320.0
set_max_transition [expr {$slew_limit - $::env(ECO8_SLEW_MARGIN)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_pins 0
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
  set pin [find_pin $pin_name]
  if {$pin eq ""} { utl::error FLW 1306 "ECO8: no pin $pin_name" }
  if {[get_property $pin direction] ne "input"} {
    utl::warn FLW 1307 "ECO8: $pin_name (slew [ps $slew] ps) is not a load; left as it is"
    continue
  }
  consider $pin_name "slew [ps $slew] ps"
  incr slew_pins
}
utl::info FLW 1308 "ECO8: $slew_pins loads within [ps $::env(ECO8_SLEW_MARGIN)] ps of the slew limit"

sta::redirect_string_begin
report_checks -path_delay max -scenes slow -slack_max $want -group_path_count $path_count \
  -endpoint_path_count $per_endpoint -unique_paths_to_endpoint -fields {input_pins} -digits 2
set report [sta::redirect_string_end]
set paths 0
set on_path 0
set driver ""
set path_loads 0
foreach line [split $report "\n"] {
  if {[string match "Startpoint:*" $line]} {
    incr paths
    set on_path 1
    set driver ""
    continue
  }
  if {[string match "*data arrival time*" $line]} {
    set on_path 0
    continue
  }
  if {!$on_path} continue
  if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$} $line -> delay arrival pin_name]} continue
  set pin [find_pin $pin_name]
  if {$pin eq ""} { utl::error FLW 1309 "ECO8: no pin $pin_name" }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
    continue
  }
  if {$driver ne "" && $delay >= $wire_min} {
    consider $pin_name "wire [ps $delay] ps"
    incr path_loads
  }
  set driver ""
}
utl::info FLW 1310 "ECO8: $paths paths under [ps $want] ps at SS (up to $per_endpoint to each endpoint), $path_loads loads behind a wire of at least [ps $wire_min] ps"
utl::info FLW 1311 "ECO8: [dict size $chosen] nets chosen, [dict size $skipped] passed over"
dict for {name why} $skipped {
  utl::info FLW 1312 "ECO8: $name passed over: $why"
}
# Nothing to do (a rebuild from a clean checkout need not meet the case
# that this round was written for): the input database is passed on
# byte for byte, fillers and wires as they were.
if {![dict size $chosen]} {
  utl::info FLW 1313 "ECO8: no net chosen; input database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 2. A repeater halfway along each chosen net's old route
proc iterm_gcell {iterm} {
  set b [$iterm getBBox]
  return [list [gcell_index $::gx [expr {([$b xMin] + [$b xMax]) / 2}]] [gcell_index $::gy [expr {([$b yMin] + [$b yMax]) / 2}]] \
    [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
set reach [expr {15 * $dbu}]
set repeated 0
set repeaters {}
dict for {name loads} $chosen {
  set dbnet [$block findNet $name]
  set boxes [wire_guides [$dbnet getWire]]
  dict set old_guides $name $boxes
  set driver_iterm ""
  foreach it [$dbnet getITerms] {
    if {[$it isOutputSignal]} { set driver_iterm $it }
  }
  if {$driver_iterm eq ""} { utl::error FLW 1314 "ECO8: $name has no driver" }
  lassign [iterm_gcell $driver_iterm] di dj dx dy
  # The farthest chosen load sets the halfway point
  set far ""
  set far_d -1
  foreach entry $loads {
    set it [sta::sta_to_db_pin [find_pin [lindex $entry 0]]]
    lassign [iterm_gcell $it] li lj lx ly
    set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$d > $far_d} { set far_d $d; set far [list $li $lj $lx $ly] }
  }
  lassign $far li lj lx ly
  set best ""
  set best_key ""
  foreach box $boxes {
    lassign $box l i0 j0 i1 j1
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set da [expr {abs($i - $di) + abs($j - $dj)}]
        set db [expr {abs($i - $li) + abs($j - $lj)}]
        set key [list [expr {abs($da - $db)}] [expr {$da + $db}]]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best [list $i $j]
          set best_key $key
        }
      }
    }
  }
  lassign $best bi bj
  set mx [expr {([lindex $gx $bi] + [lindex $gx [expr {$bi + 1}]]) / 2}]
  set my [expr {([lindex $gy $bj] + [lindex $gy [expr {$bj + 1}]]) / 2}]
  # The loads that the repeater takes: the chosen ones, and every load
  # nearer to the halfway point than to the driver
  set take {}
  set snet [get_nets -of [find_pin [lindex [lindex $loads 0] 0]]]
  foreach pin [get_pins -of $snet -filter "direction == input"] {
    set it [sta::sta_to_db_pin $pin]
    set b [$it getBBox]
    set px [expr {([$b xMin] + [$b xMax]) / 2}]
    set py [expr {([$b yMin] + [$b yMax]) / 2}]
    set to_mid [expr {abs($px - $mx) + abs($py - $my)}]
    set to_driver [expr {abs($px - $dx) + abs($py - $dy)}]
    set pin_name [get_full_name $pin]
    set is_chosen 0
    foreach entry $loads {
      if {[lindex $entry 0] eq $pin_name} { set is_chosen 1 }
    }
    if {$is_chosen || $to_mid < $to_driver} { lappend take $pin }
  }
  set spot [snap_to_row $mx $my $reach]
  if {$spot eq ""} {
    utl::warn FLW 1315 "ECO8: $name: no row within [um $reach] um of ([um $mx], [um $my]); left as it is"
    dict unset chosen $name
    continue
  }
  lassign $spot sx sy
  set rname sct_half_$repeated
  insert_buffer -buffer_cell $repeater_cell -load_pins $take \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name $rname -net_name ${rname}_net
  # The repeater's name carries a number after the given prefix: find it
  # as the driver of the first load it took
  set made ""
  foreach it [[[sta::sta_to_db_pin [lindex $take 0]] getNet] getITerms] {
    if {[$it isOutputSignal]} { set made [$it getInst] }
  }
  if {$made eq "" || ![string match *${rname}* [$made getName]]} { utl::error FLW 1330 "ECO8: no repeater found on $name" }
  set rname [$made getName]
  set reasons [join [lmap entry $loads {string cat [lindex $entry 0] " (" [lindex $entry 1] ")"}] ", "]
  utl::info FLW 1316 "ECO8: $rname on $name at ([um $sx], [um $sy]), [um $far_d] um from the driver to the farthest chosen load, takes [llength $take] of [expr {[llength [$dbnet getITerms]] - 1 + [llength $take]}] loads; for $reasons"
  lappend repeaters $rname
  incr repeated
}
utl::info FLW 1317 "ECO8: $repeated repeaters"

# ---------------------------------------------------------------------------
# 3. Legalise the repeaters; guides from the old wires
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
if {[llength $moving] != $repeated} {
  utl::error FLW 1318 "ECO8: [llength $moving] new or changed cells, $repeated repeaters inserted"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set far 0
foreach entry $moving {
  lassign $entry inst loc
  lassign $loc x0 y0
  lassign [$inst getLocation] x1 y1
  set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$d > 10 * $dbu} {
    utl::warn FLW 1319 "ECO8: [$inst getName] moved [um $d] um by the legaliser"
    incr far
  }
}
utl::info FLW 1320 "ECO8: [llength $moving] repeaters legalised, $far moved more than 10 um, [llength $locked] cells held in place"
set routed_again {}
set new_nets {}
foreach rname $repeaters {
  set inst [$block findInst $rname]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set boxes [dict get $old_guides [$in_net getName]]
  foreach net [list $in_net $out_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set count [make_guides $net $boxes]
    lappend routed_again [$net getName]
  }
  dict set new_nets [$out_net getName] [$in_net getName]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $routed_again} continue
  if {[dict exists $before $name] && [dict get $before $name] ne [net_signature $net]} {
    utl::error FLW 1321 "ECO8: $name changed pins but was not chosen"
  }
}
utl::info FLW 1322 "ECO8: [llength $routed_again] nets to route in guides from their old wires"

if {[info exists ::env(ECO8_PLAN_ONLY)] && $::env(ECO8_PLAN_ONLY)} {
  utl::warn FLW 1323 "ECO8: ECO8_PLAN_ONLY is set; database written unrouted"
  write_db $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 4. Detailed route, then the routed lengths
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco8_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco8_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set detours 0
set unrouted 0
foreach rname $repeaters {
  set inst [$block findInst $rname]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set lengths {}
  foreach net [list $in_net $out_net] {
    if {[$net getWire] eq "NULL"} {
      utl::warn FLW 1324 "ECO8: [$net getName] has no wire after the detailed route"
      incr unrouted
      continue
    }
    set length [total_length [layer_lengths [$net getWire]]]
    set box [$net getTermBBox]
    set spread [expr {[$box dx] + [$box dy]}]
    if {$length > 2.5 * $spread + 10 * $dbu} {
      utl::warn FLW 1325 "ECO8: [$net getName] routed on [um $length] um for pins [um $spread] um apart"
      incr detours
    }
    lappend lengths [um $length]
  }
  utl::info FLW 1326 "ECO8: $rname: [$in_net getName] and [$out_net getName] routed on [join $lengths { and }] um"
}
utl::info FLW 1327 "ECO8: [llength $routed_again] nets routed again, $detours over 2.5 times their pins' spread, $unrouted without wire"
if {$unrouted} { utl::error FLW 1328 "ECO8: $unrouted nets left without wire" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# 5. For the record: the routed top extracted, setup at SS, hold at FF,
#    slew
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco8_session.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco8_session.spef
}
utl::info FLW 1329 "ECO8 after extraction in this session: [timing_line]"
report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
