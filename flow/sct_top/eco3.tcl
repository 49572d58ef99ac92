# Third repair round on the top of the second one (eco2.odb)
#
# The sign-off of final-12 (eco2-3) left setup -118.5 ps on one endpoint
# and five pins over the slew limit, and output setup -3.3 ps on one tag
# bit. Three of the slew pins and the setup miss sit on three nets that
# the second round's incremental global route detoured (FLW-0956 of
# eco2-3): each joins a cell in the spine or a horizontal channel to one
# a tile row away, straight across a tile, and each was split by the
# second round's repeater in the vertical channel beside that tile. The
# router then took each half around the tile through the channels and
# the spine's full edges (up to 329 um of wire for pins 74 um apart).
# Over a tile only M7 is free (the tile's abstract blocks M1 to M6), and
# the incremental route did not take it.
#
# Here:
# 1. Each net that the second round routed on more than ECO3_DETOUR_RATIO
#    times its pins' spread loses the second round's repeater at its end
#    (a cell named sct_rep_*): its loads move to the repeater's input net.
# 2. Each net so joined gets route guides of its own: a trunk on M7 over
#    the tile, in a gcell column clear of the M7 supply straps, and at
#    each pin a stack of guides up from the pin's layer and an M6 jog
#    along the pin's row (outside the tiles) to the trunk. A tile pin is
#    reached on its own layer from the gcell just outside the tile. The
#    detailed router routes these nets in their guides; no global route
#    runs, so no other net is rerouted around them.
# 3. Setup and slew on the rest by threshold-voltage swaps alone, which
#    keep every wire: repair_timing's swap sequence for the endpoints under
#    ECO3_SETUP_MARGIN, and the driver of each pin within ECO3_SLEW_MARGIN
#    of the slew limit taken to SLVT. A swap that leaves hold under
#    ECO3_HOLD_KEEP is undone.
#
# 4. The nets whose pins or drawn masters changed lose their wires and are
#    routed again by the detailed router; with no wire removed and no net
#    joined, the database is written as it is, without a detailed route.
#
# repair_timing runs inside an incremental global route, as in eco.tcl and
# eco2.tcl: outside one, this OpenROAD stops on its first swap (signal 11
# in grt::GlobalRouter::addDirtyNet, from odb::dbInst::swapMaster; run1,
# make signoff on c96a27c). The joined nets' guides are made after the
# incremental route ends, so that it cannot replace them.
#
# Parasitics: the SPEF extracted from eco2.odb (eco_extract.tcl) for the
# nets that stay; a joined net is given the capacitance of its expected
# wire with set_load, as the second round gives its new nets.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCT_BLOCK_DIR)/eco_route.tcl
source $::env(SCT_BLOCK_DIR)/eco_guides.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Port budgets and hold between the clocks, as eco.tcl and eco2.tcl set them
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
utl::info FLW 960 "ECO3 input: [timing_line]"

# A net whose pins, places or drawn masters change loses its wires, as in
# the earlier rounds; a threshold-voltage swap keeps them (the R, L and SL
# cells are drawn alike but for the implant layer).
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

# Routed length of a wire (dbu), vias left out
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
proc detoured {net ratio} {
  set box [$net getTermBBox]
  set spread [expr {[$box dx] + [$box dy]}]
  if {[$net getWire] eq "NULL" || $spread <= 20 * $::dbu} { return "" }
  set length [routed_length [$net getWire]]
  if {$length > $ratio * $spread} { return [list $length $spread] }
  return ""
}

# ---------------------------------------------------------------------------
# 1. Detoured nets lose the second round's repeater at their end
set ratio $::env(ECO3_DETOUR_RATIO)
set repeaters {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set found [detoured $net $ratio]
  if {$found eq ""} continue
  lassign $found length spread
  set rep ""
  foreach iterm [$net getITerms] {
    if {[string match sct_rep_* [[$iterm getInst] getName]]} { set rep [$iterm getInst] }
  }
  if {$rep eq ""} {
    utl::warn FLW 961 "ECO3: [$net getName] routed on [um $length] um for pins [um $spread] um apart has no repeater of the second round; left as it is"
    continue
  }
  utl::info FLW 962 "ECO3: [$net getName] routed on [um $length] um for pins [um $spread] um apart; [$rep getName] comes off"
  if {[lsearch -exact $repeaters $rep] < 0} { lappend repeaters $rep }
}
set joined {}
foreach rep $repeaters {
  set a [$rep findITerm A]
  set y [$rep findITerm Y]
  set in [$a getNet]
  set out [$y getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] || [llength [$in getBTerms]]} {
    utl::error FLW 963 "ECO3: repeater [$rep getName] is not between two nets of cells"
  }
  foreach net [list $in $out] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set loads [lmap it [$out getITerms] { if {$it eq $y} continue; set it }]
  $a disconnect
  $y disconnect
  foreach it $loads {
    $it disconnect
    $it connect $in
  }
  odb::dbInst_destroy $rep
  odb::dbNet_destroy $out
  lappend joined $in
}
utl::info FLW 964 "ECO3: [llength $repeaters] repeaters removed"

# ---------------------------------------------------------------------------
# 2. Route guides of their own for the joined nets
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
# The guides are planned here and made once the incremental global
# route of step 3 has ended (make_planned_guides)
set ::planned_guides [dict create]
proc guide {net layer i0 j0 i1 j1} {
  dict lappend ::planned_guides [$net getName] [list $layer $i0 $j0 $i1 $j1]
}
proc make_planned_guides {} {
  dict for {name boxes} $::planned_guides {
    set net [$::block findNet $name]
    $net clearGuides
    foreach b $boxes {
      lassign $b layer i0 j0 i1 j1
      set l [$::tech findLayer $layer]
      set box [odb::new_Rect [lindex $::gx [expr {min($i0, $i1)}]] [lindex $::gy [expr {min($j0, $j1)}]] \
        [lindex $::gx [expr {max($i0, $i1) + 1}]] [lindex $::gy [expr {max($j0, $j1) + 1}]]]
      odb::dbGuide_create $net $l $l $box 0
    }
  }
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getBBox] }
}
proc over_block {x0 y0 x1 y1} {
  foreach b $::tiles {
    if {$x1 > [$b xMin] && $x0 < [$b xMax] && $y1 > [$b yMin] && $y0 < [$b yMax]} { return 1 }
  }
  return 0
}
# The M7 supply straps' x spans
set trunk_layer [$tech findLayer M7]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $trunk_layer} continue
      lappend straps [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
proc column_clear {i} {
  set x0 [lindex $::gx $i]
  set x1 [lindex $::gx [expr {$i + 1}]]
  foreach s $::straps {
    if {$x1 > [lindex $s 0] && $x0 < [lindex $s 1]} { return 0 }
  }
  return 1
}
set layers {M1 M2 M3 M4 M5 M6 M7}
set guided {}
foreach net $joined {
  # Access points: {gcell column, row, pin layer, inside row}
  set points {}
  set driver_i ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach g [$mpin getGeometry] {
        if {[$g getTechLayer] ne "NULL"} { set pin_layer [[$g getTechLayer] getName] }
      }
    }
    set pb [$iterm getBBox]
    set cx [expr {([$pb xMin] + [$pb xMax]) / 2}]
    set cy [expr {([$pb yMin] + [$pb yMax]) / 2}]
    set i [gcell_index $gx $cx]
    set j [gcell_index $gy $cy]
    set inside ""
    if {[[$inst getMaster] isBlock]} {
      # A tile pin on the tile's south or north edge, reached on its own
      # (vertical) layer from the row just outside
      set ib [$inst getBBox]
      if {[[$tech findLayer $pin_layer] getDirection] ne "VERTICAL"} {
        utl::error FLW 965 "ECO3: [$inst getName]/[[$iterm getMTerm] getName] is not on a vertical layer"
      }
      set inside $j
      if {abs($cy - [$ib yMin]) < abs($cy - [$ib yMax])} {
        set j [gcell_index $gy [expr {[$ib yMin] - 1}]]
        while {[lindex $gy [expr {$j + 1}]] > [$ib yMin]} { incr j -1 }
      } else {
        set j [gcell_index $gy [expr {[$ib yMax] + 1}]]
        while {[lindex $gy $j] < [$ib yMax]} { incr j }
      }
    }
    if {[$iterm getIoType] eq "OUTPUT"} { set driver_i $i }
    lappend points [list $i $j $pin_layer $inside]
  }
  if {$driver_i eq ""} { utl::error FLW 966 "ECO3: joined net [$net getName] has no driver" }
  # The trunk: the column nearest the driver's that clears the straps
  set ti ""
  for {set d 0} {$d < 20 && $ti eq ""} {incr d} {
    foreach c [list [expr {$driver_i + $d}] [expr {$driver_i - $d}]] {
      if {$ti eq "" && [column_clear $c]} { set ti $c }
    }
  }
  if {$ti eq ""} { utl::error FLW 967 "ECO3: no M7 column clear of the straps near [$net getName]'s driver" }
  set rows [lmap p $points { lindex $p 1 }]
  set j0 [tcl::mathfunc::min {*}$rows]
  set j1 [tcl::mathfunc::max {*}$rows]
  guide $net M7 $ti $j0 $ti $j1
  set length [expr {[lindex $gy [expr {$j1 + 1}]] - [lindex $gy $j0]}]
  foreach p $points {
    lassign $p i j pin_layer inside
    # The jog along the pin's row must stay off the tiles (M6 is theirs)
    set x0 [lindex $gx [expr {min($i, $ti)}]]
    set x1 [lindex $gx [expr {max($i, $ti) + 1}]]
    if {[over_block $x0 [lindex $gy $j] $x1 [lindex $gy [expr {$j + 1}]]]} {
      utl::error FLW 968 "ECO3: the M6 jog of [$net getName] in row $j crosses a tile"
    }
    guide $net M6 $i $j $ti $j
    incr length [expr {$x1 - $x0}]
    if {$inside ne ""} {
      # Tile pin: its layer from the pin's row to the row outside, then up
      guide $net $pin_layer $i $inside $i $j
      set from [lsearch -exact $layers $pin_layer]
      incr length [expr {abs([lindex $gy $inside] - [lindex $gy $j])}]
    } else {
      set from [lsearch -exact $layers $pin_layer]
    }
    foreach layer [lrange $layers $from 5] {
      guide $net $layer $i $j $i $j
    }
    guide $net M7 $ti $j $ti $j
  }
  set_load [expr {[um $length] * 0.18}] [get_nets [$net getName]]
  utl::info FLW 969 "ECO3: [$net getName] guided on M7 in column x = [um [lindex $gx $ti]] from y = [um [lindex $gy $j0]] to [um [lindex $gy [expr {$j1 + 1}]]], [llength $points] pins, about [um $length] um"
  lappend guided [list $net $length]
}
utl::info FLW 970 "ECO3 after the joins: [timing_line]"

# ---------------------------------------------------------------------------
# 3. Threshold-voltage swaps for setup and slew
set hold_keep $::env(ECO3_HOLD_KEEP)
set vt_before [dict create]
foreach inst [$block getInsts] {
  dict set vt_before [$inst getName] [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO3_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -verbose

# The drivers of pins within ECO3_SLEW_MARGIN of the limit, to SLVT
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} sl]} { return "" }
  return [[ord::get_db] findMaster $sl]
}
set_max_transition [expr {320.0 - $::env(ECO3_SLEW_MARGIN)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set_max_transition 320.0 [current_design]
set slew_swaps 0
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set spin [get_pins -quiet $pin]
  if {$spin eq ""} { set spin [get_ports -quiet $pin] }
  if {$spin eq ""} continue
  set net [get_nets -quiet -of $spin]
  if {$net eq ""} continue
  foreach drv [get_pins -quiet -of $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of $drv]]
    set sl [slvt_master $inst]
    if {$sl eq "" || $sl eq "NULL"} continue
    $inst swapMaster $sl
    incr slew_swaps
    utl::info FLW 971 "ECO3: [$inst getName] to [$sl getName] for the slew at $pin"
  }
}
utl::info FLW 972 "ECO3: $slew_swaps drivers to SLVT for slew"

# A swap that leaves a hold path under ECO3_HOLD_KEEP is undone
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $vt_before $name]} continue
  set was [dict get $vt_before $name]
  if {$was eq [[$inst getMaster] getName]} continue
  set worst ""
  foreach pin [get_pins -quiet -of [get_cells [$inst getName]] -filter "direction == output"] {
    set path [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {[llength $path]} {
      set s [get_property [lindex $path 0] slack]
      if {$worst eq "" || $s < $worst} { set worst $s }
    }
  }
  if {$worst ne "" && $worst < $hold_keep} {
    $inst swapMaster [[ord::get_db] findMaster $was]
    incr undone
    utl::info FLW 973 "ECO3: swap of $name undone: hold [ps $worst] ps"
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $vt_before $name] && [dict get $vt_before $name] ne [[$inst getMaster] getName]} { incr swapped }
}
utl::info FLW 974 "ECO3: $swapped cells swapped to another threshold voltage, $undone swaps undone"
utl::info FLW 975 "ECO3 after the swaps: [timing_line]"
global_route -end_incremental -congestion_iterations 5 -allow_congestion
make_planned_guides

# ---------------------------------------------------------------------------
# 4. Route what changed
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr touched
}
utl::info FLW 976 "ECO3: wires of $touched more nets removed, [llength $joined] joined nets unrouted"

if {[info exists ::env(ECO3_PLAN_ONLY)] && $::env(ECO3_PLAN_ONLY)} {
  utl::warn FLW 977 "ECO3: ECO3_PLAN_ONLY is set; database written unrouted"
  write_db $::env(ECO_OUTPUT)
  exit
}

if {$touched == 0 && [llength $joined] == 0} {
  utl::info FLW 1510 "ECO3: no wire removed and no net joined; written without a detailed route"
  write_db $::env(ECO_OUTPUT)
  exit
}

remove_fillers
# Through eco_route.tcl: after DRT-1231 the pin's net is routed again from
# its old wire and the router run again, and a route that ends with
# markers is routed again in a session of its own (the make, eco_reroute.tcl).
eco_guides_init
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco3_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco3_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set detours 0
foreach entry $guided {
  lassign $entry net expected
  set found [detoured $net $ratio]
  set length [expr {[$net getWire] eq "NULL" ? 0 : [routed_length [$net getWire]]}]
  utl::info FLW 978 "ECO3: [$net getName] routed on [um $length] um (guides about [um $expected] um)"
  if {$found ne "" || $length > 1.5 * $expected} { incr detours }
}
if {$detours} {
  utl::warn FLW 979 "ECO3: $detours joined nets routed longer than their guides allow"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
