# Clock-pin slew at TT (thirteenth and last repair round, on eco12.odb)
#
# The specification holds every clock pin to 60 ps of slew at TT, and the
# sign-off reads it on the final wires. The first round (eco.tcl) gives a
# buffer of its own to each register's clock pin over that limit on its
# extracted wires, and the eleven rounds after it look at no clock slew,
# while each of them routes nets again and moves or adds cells: a pin of a
# clock net that one of them changed can end over the limit. This round
# runs last, on the wires that the final stage takes over.
#
# Here, on eco12.odb's extracted wires (eco_extract.tcl):
# 1. Each register, latch and clock gate whose clock pin reads more than
#    ECO13_SLEW_WANT at TT is chosen (slow_clock_pins of clock_eco.tcl).
#    The want is under the specification's 60 ps, since the clock net
#    that such a pin leaves is routed again here, as its other pins' slew
#    with it. The worst clock-pin slew at TT of the tiles and the SRAMs is
#    reported, and they are not changed: each tile clock pin has a buffer
#    of its own from the tree stage, and each SRAM hangs on a leaf of the
#    register tree. With none chosen, the input database is passed on.
# 2. A buffer (ECO13_CLOCK_CELL) goes between its clock net and its clock
#    pin, beside the register, and drives that pin alone. The buffer
#    clocks the register later (on run4's routed tile, with the want
#    lowered to choose 14 registers, hold at FF into them fell by 2 to
#    8 ps with the new nets unwired), and no round follows to repair hold.
#    So setup at SS and hold at FF into each chosen register, and setup
#    of the paths it launches, are read before and after; while the worst
#    hold path into it is under ECO13_HOLD_KEEP, a delay cell
#    (ECO13_HOLD_CELL) goes at that path's input pin beside it, up to
#    three a register. What is still under 0 is warned of.
# 3. The new cells are legalised with every other cell held in place; the
#    clock net and the buffer's output net are routed in guides from the
#    clock net's old wire, and a delay cell's two nets in guides from the
#    data net's old wire, joined to each pin, with no global route.
# 4. Detailed route (eco_detailed_route); the routed lengths are reported;
#    the database is written.
# 5. The routed top is extracted in this session; the chosen pins' slew
#    and the worst clock-pin slew at TT, and setup, hold and slew, are
#    reported for the record: the final stage's extraction and the
#    sign-off are what count.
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

source $::env(SCT_BLOCK_DIR)/clock_eco.tcl

proc ps {value} {
  if {$value eq ""} { return "(no path)" }
  return [format %.1f $value]
}
proc um {value} { return [format %.1f [expr {$value / double($::dbu)}]] }
proc timing_line {} {
  return [format "setup %s ps, hold %s ps, %d slew violations" [ps [sta::worst_slack -max]] \
    [ps [sta::worst_slack -min]] [sta::max_slew_violation_count]]
}
utl::info FLW 1561 "ECO13 input: [timing_line]"

set want $::env(ECO13_SLEW_WANT)
set clock_cell $::env(ECO13_CLOCK_CELL)
set hold_keep $::env(ECO13_HOLD_KEEP)
set hold_cell $::env(ECO13_HOLD_CELL)
foreach master [list $clock_cell $hold_cell] {
  if {[[ord::get_db] findMaster $master] eq "NULL"} { utl::error FLW 1562 "ECO13: no master $master" }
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

# Worst slack of the paths that find_timing_paths returns for args, or ""
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}
# Setup at SS and hold at FF into a register, and setup at SS of the
# paths it launches
proc slacks {cell} {
  return [list [worst -path_delay max -scenes slow -to $cell] [worst -path_delay min -scenes fast -to $cell] \
    [worst -path_delay max -scenes slow -from $cell]]
}
# The STA cell of an odb instance, found from its clock pin
proc sta_cell {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} { utl::error FLW 1563 "ECO13: no pin [$inst getName]/CLK in the timer" }
  return [get_cells -of_objects $pin]
}
# A register's clock pin in the timer, from its cell: odb keeps the
# netlist's escapes in its names
proc clock_pin_of {cell} {
  set found {}
  foreach p [get_pins -of_objects $cell] {
    if {[get_property $p lib_pin_name] eq "CLK"} { lappend found $p }
  }
  if {[llength $found] != 1} { utl::error FLW 1571 "ECO13: no pin CLK on [get_full_name $cell]" }
  return [lindex $found 0]
}
# The worst clock-pin slew at TT of the tiles and the SRAMs, as
# {slew_ps pin_name}
proc block_clock_slew {} {
  set worst 0.0
  set where "(none)"
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk ring_clk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} { utl::error FLW 1564 "ECO13: no pin [$inst getName]/$name in the timer" }
      set slew [clock_eco_slew $pin typical]
      if {$slew > $worst} {
        set worst $slew
        set where "[$inst getName]/$name"
      }
    }
  }
  return [list $worst $where]
}

# ---------------------------------------------------------------------------
# 1. The clock pins over the want
set chosen {}
foreach item [slow_clock_pins $want typical] {
  lassign $item inst slew
  set cell [sta_cell $inst]
  lassign [slacks $cell] in_setup in_hold out_setup
  utl::info FLW 1565 "ECO13: [$inst getName]/CLK chosen: [ps $slew] ps of slew at TT, setup at SS [ps $in_setup] ps, hold at FF [ps $in_hold] ps, setup of the paths it launches [ps $out_setup] ps"
  lappend chosen [list $inst $cell $slew $in_setup $in_hold $out_setup]
}
lassign [block_clock_slew] block_slew block_pin
utl::info FLW 1566 "ECO13: [llength $chosen] clock pins of registers over [ps $want] ps at TT; worst tile or SRAM clock pin [ps $block_slew] ps at $block_pin"
if {$block_slew > 60.0} {
  utl::warn FLW 1567 "ECO13: $block_pin reads [ps $block_slew] ps of slew at TT, over the specification's 60 ps; this round does not change tile or SRAM clock pins"
}
# Many such pins would mean a tree that needs mending at its own stage;
# up to 200, each still gets its buffer here.
if {[llength $chosen] > 200} {
  utl::error FLW 1568 "ECO13: [llength $chosen] clock pins over [ps $want] ps of slew: the tree itself needs mending"
} elseif {[llength $chosen] > 32} {
  utl::warn FLW 1587 "ECO13: [llength $chosen] clock pins over [ps $want] ps of slew; the tree stage leaves too many slow pins"
}
# Nothing to do: the input database is passed on byte for byte, fillers
# and wires as they were.
if {![llength $chosen]} {
  utl::info FLW 1569 "ECO13: no clock pin chosen; input database passed on unchanged"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  exit
}

# ---------------------------------------------------------------------------
# 2. A buffer at each chosen clock pin
set buffers {}
set old_guides [dict create]
foreach entry $chosen {
  lassign $entry inst cell slew in_setup in_hold out_setup
  set ck [$inst findITerm CLK]
  set leaf [$ck getNet]
  if {![dict exists $old_guides [$leaf getName]]} {
    dict set old_guides [$leaf getName] [wire_guides [$leaf getWire]]
  }
  set b [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set spot [snap_to_row [expr {$x + $b}] $y [expr {15 * $dbu}]]
  if {$spot eq ""} { utl::error FLW 1570 "ECO13: no row beside [$inst getName]" }
  lassign $spot sx sy
  set ck_pin [clock_pin_of $cell]
  insert_buffer -buffer_cell $clock_cell -load_pins $ck_pin \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name eco13_clock_slew -net_name eco13_clock_slew_net
  set made ""
  foreach it [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$it isOutputSignal]} { set made [$it getInst] }
  }
  if {$made eq "" || ![string match *eco13_clock_slew* [$made getName]]} { utl::error FLW 1572 "ECO13: no buffer found at [$inst getName]/CLK" }
  lappend buffers [list [$made getName] [$leaf getName] $inst $cell $slew $in_setup $in_hold $out_setup]
}
# The new cells, each with the net whose old wire gives its guides
set inserted [lmap entry $buffers { lrange $entry 0 1 }]
foreach entry $buffers {
  lassign $entry bname leaf_name inst cell slew in_setup in_hold out_setup
  lassign [slacks $cell] new_setup new_hold new_out
  utl::info FLW 1573 "ECO13: $bname on [$inst getName]/CLK from $leaf_name: setup at SS [ps $in_setup] -> [ps $new_setup] ps, hold at FF [ps $in_hold] -> [ps $new_hold] ps, setup of the paths it launches [ps $out_setup] -> [ps $new_out] ps, new nets unwired"
  # Hold kept with delay cells at the worst hold path's input pin
  for {set count 0} {$count < 3 && $new_hold ne "" && $new_hold < $hold_keep} {incr count} {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $cell -group_path_count 1] 0]
    set pin [get_property $path endpoint]
    set pin_name [get_property $pin lib_pin_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 1588 "ECO13: no net at [$inst getName]/$pin_name" }
    set data_net [$iterm getNet]
    if {![dict exists $old_guides [$data_net getName]]} {
      dict set old_guides [$data_net getName] [wire_guides [$data_net getWire]]
    }
    lassign [$inst getLocation] x y
    set spot [snap_to_row [expr {$x - [[[ord::get_db] findMaster $hold_cell] getWidth]}] $y [expr {15 * $dbu}]]
    if {$spot eq ""} { utl::error FLW 1589 "ECO13: no row beside [$inst getName] for a delay cell" }
    lassign $spot sx sy
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name eco13_hold -net_name eco13_hold_net
    set made ""
    foreach it [[[$inst findITerm $pin_name] getNet] getITerms] {
      if {[$it isOutputSignal]} { set made [$it getInst] }
    }
    if {$made eq "" || ![string match *eco13_hold* [$made getName]]} { utl::error FLW 1590 "ECO13: no delay cell found at [$inst getName]/$pin_name" }
    lappend inserted [list [$made getName] [$data_net getName]]
    set before_hold $new_hold
    lassign [slacks $cell] new_setup new_hold new_out
    utl::info FLW 1591 "ECO13: [$made getName] at [$inst getName]/$pin_name from [$data_net getName]: hold at FF [ps $before_hold] -> [ps $new_hold] ps, setup at SS [ps $new_setup] ps, new nets unwired"
  }
  if {$new_hold ne "" && $new_hold < 0.0} {
    utl::warn FLW 1592 "ECO13: [$inst getName]: hold at FF [ps $new_hold] ps with its clock buffer"
  }
  if {$new_setup ne "" && $new_setup < 0.0} {
    utl::warn FLW 1593 "ECO13: [$inst getName]: setup at SS [ps $new_setup] ps with its clock buffer"
  }
  if {$new_out ne "" && $new_out < 0.0} {
    utl::warn FLW 1594 "ECO13: [$inst getName]: setup at SS of the paths it launches [ps $new_out] ps with its clock buffer"
  }
}

# ---------------------------------------------------------------------------
# 3. Legalise the buffers; guides from the clock nets' old wires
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
if {[llength $moving] != [llength $inserted]} {
  utl::error FLW 1574 "ECO13: [llength $moving] new or changed cells, [llength $inserted] cells inserted"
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
  utl::info FLW 1575 "ECO13: [$inst getName] legalised at ([um $x1], [um $y1]), [um $d] um from where it was put"
  if {$d > 10 * $dbu} { utl::warn FLW 1576 "ECO13: [$inst getName] moved [um $d] um by the legaliser; its output net is that long" }
}
set routed_again {}
foreach entry $inserted {
  lassign $entry bname leaf_name
  set inst [$block findInst $bname]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[$in_net getName] ne $leaf_name} { utl::error FLW 1577 "ECO13: $bname is not on $leaf_name" }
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
    utl::error FLW 1578 "ECO13: $name changed pins but was not chosen"
  }
}
utl::info FLW 1579 "ECO13: [llength $routed_again] nets to route in guides from the old wires of the nets they were cut from"

# ---------------------------------------------------------------------------
# 4. Detailed route, then the routed lengths
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco13_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco13_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set unrouted 0
foreach name $routed_again {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    utl::warn FLW 1580 "ECO13: $name has no wire after the detailed route"
    incr unrouted
    continue
  }
  set box [$net getTermBBox]
  utl::info FLW 1581 "ECO13: $name routed on [um [total_length [layer_lengths [$net getWire]]]] um ([lengths_text [layer_lengths [$net getWire]]]) for pins [um [expr {[$box dx] + [$box dy]}]] um apart"
}
if {$unrouted} { utl::error FLW 1582 "ECO13: $unrouted nets left without wire" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# 5. For the record: the routed top extracted, the clock-pin slews at TT,
#    setup at SS, hold at FF and slew. The SDC comes after the wires, as
#    in eco11.tcl, so that the port budgets sit at the routed mean arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco13_session.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco13_session.spef
}
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_cells scan_lockup_*]
utl::info FLW 1583 "ECO13 after extraction in this session: [timing_line]"
foreach entry $buffers {
  lassign $entry bname leaf_name inst cell slew in_setup in_hold out_setup
  lassign [slacks $cell] new_setup new_hold new_out
  utl::info FLW 1584 "ECO13: [$inst getName]/CLK after extraction: [ps [clock_eco_slew [clock_pin_of $cell] typical]] ps of slew at TT (was [ps $slew]), setup at SS [ps $new_setup] ps, hold at FF [ps $new_hold] ps, setup of the paths it launches [ps $new_out] ps"
}
set worst_register 0.0
set worst_register_pin "(none)"
foreach item [slow_clock_pins 0.0 typical] {
  lassign $item inst slew
  if {$slew > $worst_register} {
    set worst_register $slew
    set worst_register_pin "[$inst getName]/CLK"
  }
}
lassign [block_clock_slew] block_slew block_pin
utl::info FLW 1585 "ECO13 after extraction: worst clock-pin slew at TT [ps $worst_register] ps at $worst_register_pin (registers, latches, clock gates), [ps $block_slew] ps at $block_pin (tiles, SRAMs)"
foreach item [slow_clock_pins 60.0 typical] {
  lassign $item inst slew
  utl::warn FLW 1586 "ECO13: [$inst getName]/CLK reads [ps $slew] ps of slew at TT after the round, over the specification's 60 ps"
}
report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min
