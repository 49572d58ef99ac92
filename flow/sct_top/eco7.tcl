# Repeaters and upper layers on the top's failing paths (seventh repair
# round, on eco6.odb)
#
# eco6.tcl took the wires of the failing paths to M6 and M7, but chose
# them from one path per endpoint, and its session read setup -43.5 ps
# before and -43.3 ps after: the path to tree/level_e2[86] that came out
# worst runs from g_tile[4].tile/ps_e2[24], a neighbour bit of the one
# that eco6 saw first, whose repeater still drives 29.9 fF over M3 with
# 69.8 ps of wire and 211 ps of slew at the mask gate; and where the wire
# went up, the adder's last XOR2x2 still drives 32.0 fF over 135 um to its
# register, with 184 ps of slew at its output and 227 ps at D (81.0 ps in
# the gate, 48.8 ps of wire, a setup time of 48.5 ps). A wire of that
# length wants a strong driver as much as a low-resistance layer.
#
# Here:
# 1. The nets on the paths under ECO7_SETUP_WANT at SS, up to
#    ECO7_PATHS_PER_ENDPOINT paths to each endpoint, whose wire from the
#    path's driver to the path's next pin takes at least
#    ECO7_WIRE_DELAY_MIN, on a routed length of at least ECO7_LENGTH_MIN
#    um, are chosen.
# 2. Where the driver's output slew on such a net is at least
#    ECO7_REPEAT_SLEW and the driver is a cell of the top (not a tile), a
#    repeater (ECO7_REPEATER_CELL) goes beside the driver and drives the
#    net's wire to all its loads; the driver then drives only the repeater.
# 3. A net with a pin within ECO7_SLEW_MARGIN of the slew limit is chosen
#    too: it goes up (below), and gets a repeater at its driver where the
#    driver is a tile, whose output buffers are small, or its wire is up
#    already.
# 4. Each chosen net whose wire has less than half of its length on
#    ECO7_LAYERS is routed again over its old course on those layers, as
#    eco6.tcl does; a chosen net already there keeps its course. The
#    repeaters are legalised with every other cell held in place, and the
#    nets whose pins changed are routed in guides from their old wire, or
#    over their pins. No global route runs; the detailed router can still
#    move other nets' wires while it clears its markers (eco6-1 moved 39).
# 5. Detailed route; each routed net's length by layer and any detour is
#    reported; the database is written.
# 6. The routed top is extracted in this session after the database is
#    written, and its setup at SS and hold at FF are reported for the
#    record: the final stage's extraction and the sign-off are what count.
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
utl::info FLW 1201 "ECO7 input: [timing_line]"

set want $::env(ECO7_SETUP_WANT)
set wire_min $::env(ECO7_WIRE_DELAY_MIN)
set length_min [expr {$::env(ECO7_LENGTH_MIN) * $dbu}]
set layers [split $::env(ECO7_LAYERS) ,]
set path_count $::env(ECO7_PATH_COUNT)
set per_endpoint $::env(ECO7_PATHS_PER_ENDPOINT)
set repeat_slew $::env(ECO7_REPEAT_SLEW)
set repeater_cell $::env(ECO7_REPEATER_CELL)
if {[[ord::get_db] findMaster $repeater_cell] eq "NULL"} { utl::error FLW 1203 "ECO7: no master $repeater_cell" }
foreach l $layers {
  set tl [$tech findLayer $l]
  if {$tl eq "NULL" || [$tl getType] ne "ROUTING"} { utl::error FLW 1204 "ECO7: $l is not a routing layer" }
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
# 1. The nets: wire delay along the failing paths, read from the path
#    report (the delay on an input pin is the wire from its net's driver;
#    the slew on an output pin is the driver's)
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
sta::redirect_string_begin
report_checks -path_delay max -scenes slow -slack_max $want -group_path_count $path_count \
  -endpoint_path_count $per_endpoint -unique_paths_to_endpoint -fields {slew input_pins} -digits 2
set report [sta::redirect_string_end]
set paths 0
set paths_with 0
set chosen [dict create]
set skipped [dict create]
set on_path 0
set driver ""
set driver_slew 0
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
  if {![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$} $line -> slew delay arrival pin_name]} continue
  set pin [get_pins -quiet [escaped $pin_name]]
  if {$pin eq ""} { set driver ""; continue }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
    set driver_slew $slew
    continue
  }
  if {$driver eq "" || $delay < $wire_min} { set driver ""; continue }
  set net [get_nets -quiet -of $pin]
  set dbnet [sta::sta_to_db_net $net]
  set this_driver $driver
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
  if {$total < $length_min} {
    dict set skipped $name "routed on [um $total] um"
    continue
  }
  set upper 0
  foreach l $layers {
    if {[dict exists $lengths $l]} { incr upper [dict get $lengths $l] }
  }
  set driver_cell [get_cells -of_objects $this_driver]
  set repeat [expr {$driver_slew >= $repeat_slew && [get_property $driver_cell ref_name] ne "sct_tile"}]
  set promote [expr {2 * $upper < $total}]
  if {!$repeat && !$promote} {
    dict set skipped $name "[um $upper] of [um $total] um on [join $layers {, }] already, driver slew [ps $driver_slew] ps"
    continue
  }
  dict set chosen $name [list $pin_name [ps $delay] $lengths [get_full_name $this_driver] [ps $driver_slew] $repeat $promote]
}
# Nets with a pin within ECO7_SLEW_MARGIN of the slew limit: up to the
# upper layers where less than half of the wire is there; a repeater at the
# driver where the driver is a tile (whose output buffers are small) or the
# wire is up already
set slew_limit 320.0
set_max_transition [expr {$slew_limit - $::env(ECO7_SLEW_MARGIN)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_nets 0
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
  set pin [get_pins -quiet [escaped $pin_name]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of $pin]
  if {$net eq ""} continue
  set dbnet [sta::sta_to_db_net $net]
  set name [$dbnet getName]
  set driver_pin [get_pins -quiet -of $net -filter "direction == output"]
  if {[llength $driver_pin] != 1 || [$dbnet getWire] eq "NULL" || [llength [$dbnet getBTerms]]} {
    utl::warn FLW 1224 "ECO7: $pin_name slew [ps $slew] ps: its net is not a routed net between cells; left as it is"
    continue
  }
  set lengths [layer_lengths [$dbnet getWire]]
  set total [total_length $lengths]
  set upper 0
  foreach l $layers {
    if {[dict exists $lengths $l]} { incr upper [dict get $lengths $l] }
  }
  set from_tile [expr {[get_property [get_cells -of_objects $driver_pin] ref_name] eq "sct_tile"}]
  set promote [expr {2 * $upper < $total}]
  set repeat [expr {$from_tile || !$promote}]
  if {[dict exists $chosen $name]} {
    set entry [dict get $chosen $name]
    dict set chosen $name [lreplace $entry 5 6 [expr {[lindex $entry 5] || $repeat}] [expr {[lindex $entry 6] || $promote}]]
  } else {
    dict set chosen $name [list $pin_name "slew [ps $slew]" $lengths [get_full_name $driver_pin] "-" $repeat $promote]
  }
  incr slew_nets
  utl::info FLW 1225 "ECO7: $name for slew [ps $slew] ps at $pin_name: [expr {$repeat ? "repeater" : "no repeater"}], [expr {$promote ? "up to [join $layers {, }]" : "old course"}] ([lengths_text $lengths])"
}
utl::info FLW 1226 "ECO7: $slew_nets nets with a pin within [ps $::env(ECO7_SLEW_MARGIN)] ps of the slew limit"

set repeats 0
set promotes 0
dict for {name entry} $chosen {
  incr repeats [lindex $entry 5]
  incr promotes [lindex $entry 6]
}
utl::info FLW 1205 "ECO7: $paths paths under [ps $want] ps at SS (up to $per_endpoint to each endpoint), $paths_with with a wire of at least [ps $wire_min] ps; [dict size $chosen] nets chosen: $repeats for a repeater, $promotes to go up; [dict size $skipped] passed over"
dict for {name why} $skipped {
  utl::info FLW 1206 "ECO7: $name passed over: $why"
}
# Nothing to do (a rebuild from a clean checkout need not meet the case
# that this round was written for): the input database is passed on
# byte for byte, fillers and wires as they were.
if {![dict size $chosen]} {
  utl::info FLW 1207 "ECO7: no net chosen; input database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 2. Repeaters beside the drivers
set reach [expr {15 * $dbu}]
set repeated 0
set new_in_nets {}
dict for {name entry} $chosen {
  lassign $entry pin_name delay lengths driver_name driver_slew repeat promote
  if {!$repeat} continue
  set dbnet [$block findNet $name]
  set driver_iterm [sta::sta_to_db_pin [get_pins [escaped $driver_name]]]
  set box [$driver_iterm getBBox]
  set spot [snap_to_row [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $reach]
  if {$spot eq ""} { utl::error FLW 1208 "ECO7: no row within [um $reach] um of $driver_name" }
  lassign $spot sx sy
  dict set old_guides $name [wire_guides [$dbnet getWire]]
  set rname sct_wrep_$repeated
  # Without load pins the repeater goes after the driver, which moves to a
  # new net that ends at the repeater's input
  set snet [get_nets -of [get_pins [escaped $pin_name]]]
  insert_buffer -buffer_cell $repeater_cell -net $snet \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name $rname -net_name ${rname}_in
  set in_net [sta::sta_to_db_net [get_nets -of [get_pins [escaped $driver_name]]]]
  if {[$in_net getName] eq $name} { utl::error FLW 1209 "ECO7: the repeater did not take over $name" }
  lappend new_in_nets [$in_net getName]
  utl::info FLW 1210 "ECO7: repeater $rname after $driver_name (slew $driver_slew ps) on $name ($pin_name: $delay ps), at ([um $sx], [um $sy])"
  incr repeated
}
utl::info FLW 1211 "ECO7: $repeated repeaters"

# ---------------------------------------------------------------------------
# 3. Legalise the repeaters; guides for the chosen nets (on the upper
#    layers where they go up) and for the repeaters' input nets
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
  utl::error FLW 1212 "ECO7: [llength $moving] new or changed cells, $repeated repeaters inserted"
}
if {$repeated} { detailed_placement }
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
    utl::warn FLW 1213 "ECO7: [$inst getName] moved [um $d] um by the legaliser"
    incr far
  }
}
utl::info FLW 1214 "ECO7: [llength $moving] repeaters legalised, $far moved more than 10 um, [llength $locked] cells held in place"

set routed_again {}
dict for {name entry} $chosen {
  lassign $entry pin_name delay lengths driver_name driver_slew repeat promote
  set dbnet [$block findNet $name]
  set old [expr {[dict exists $old_guides $name] ? [dict get $old_guides $name] : [wire_guides [$dbnet getWire]]}]
  if {$promote} {
    set boxes {}
    foreach box $old {
      lassign $box l i0 j0 i1 j1
      foreach target $layers {
        lappend boxes [list $target $i0 $j0 $i1 $j1]
      }
    }
    set boxes [lsort -unique $boxes]
  } else {
    set boxes $old
  }
  if {[$dbnet getWire] ne "NULL"} { odb::dbWire_destroy [$dbnet getWire] }
  set count [make_guides $dbnet $boxes]
  lappend routed_again $name
  utl::info FLW 1215 "ECO7: $name ([expr {$repeat ? "repeater, " : ""}][expr {$promote ? "up to [join $layers {, }]" : "old course"}]; wire to $pin_name $delay ps; [lengths_text $lengths]): $count guides"
}
foreach name $new_in_nets {
  set dbnet [$block findNet $name]
  if {[$dbnet getWire] ne "NULL"} { odb::dbWire_destroy [$dbnet getWire] }
  make_guides $dbnet {}
  lappend routed_again $name
}
# Any other net whose pins changed is an error here: only the chosen nets
# and the repeaters' inputs may change
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $routed_again} continue
  if {[dict exists $before $name] && [dict get $before $name] ne [net_signature $net]} {
    utl::error FLW 1216 "ECO7: $name changed pins but was not chosen"
  }
}

if {[info exists ::env(ECO7_PLAN_ONLY)] && $::env(ECO7_PLAN_ONLY)} {
  utl::warn FLW 1217 "ECO7: ECO7_PLAN_ONLY is set; database written unrouted"
  write_db $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 4. Detailed route, then the routed lengths by layer
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco7_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco7_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set detours 0
set unrouted 0
foreach name $routed_again {
  set dbnet [$block findNet $name]
  if {[$dbnet getWire] eq "NULL"} {
    utl::warn FLW 1218 "ECO7: $name has no wire after the detailed route"
    incr unrouted
    continue
  }
  set after [layer_lengths [$dbnet getWire]]
  set now [total_length $after]
  if {[dict exists $chosen $name]} {
    set before_lengths [lindex [dict get $chosen $name] 2]
    set was [total_length $before_lengths]
    if {$now > 1.3 * $was + 10 * $dbu} {
      utl::warn FLW 1219 "ECO7: $name routed on [um $now] um, [um $was] um before"
      incr detours
    }
    utl::info FLW 1220 "ECO7: $name now [lengths_text $after] (before [lengths_text $before_lengths])"
  } else {
    set box [$dbnet getTermBBox]
    if {$now > 2.5 * ([$box dx] + [$box dy]) + 10 * $dbu} {
      utl::warn FLW 1219 "ECO7: $name routed on [um $now] um for pins [um [expr {[$box dx] + [$box dy]}]] um apart"
      incr detours
    }
    utl::info FLW 1220 "ECO7: $name now [lengths_text $after]"
  }
}
utl::info FLW 1221 "ECO7: [llength $routed_again] nets routed again, $detours detoured, $unrouted without wire"
if {$unrouted} { utl::error FLW 1222 "ECO7: $unrouted nets left without wire" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# 5. For the record: the routed top extracted, setup at SS, hold at FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco7_session.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco7_session.spef
}
utl::info FLW 1223 "ECO7 after extraction in this session: [timing_line]"
report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
