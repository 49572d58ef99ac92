# Second repair round on the repaired top (eco.odb), on its extracted wires
#
# The first round (eco.tcl) left three causes that it cannot reach with
# threshold-voltage swaps and hold buffers, each read in the sign-off of
# final-10:
#
# 1. The challenge's port registers in the south band hang from four clock
#    leaves that one buffer at the edge of row 0 drives over 214 um of wire
#    around tile 13, so they are clocked 126 ps after the mean at SS
#    (port skew), and their inputs carry chains of up to 13 hold buffers.
#    Here the four leaves get a branch of their own, tapped from the input
#    net of the register tree's root buffer (clkbuf_0_clk_regs), which
#    stands in the channel west of tile 13, and run down that channel and
#    along the south band with a repeater about every 45 um; delay cells
#    at its root match it to the mean. (A trial tapped a net of the tree in
#    the spine instead: rerouted there, that net grew from 46 to 109 um and
#    made half the register tree 36 ps later at FF.) The hold buffers on
#    the challenge inputs that the earlier clock no longer needs are
#    removed.
# 2. Long nets from the spine through the channels (up to 236 um of wire,
#    most of it on M2 and M3) break the 320 ps slew limit, and two of them
#    set the worst setup paths (the round sums to their ports and a tile's
#    partial sum into the adder tree). Each such net gets a repeater at the
#    middle of its routed wire, on the nearest free site in a channel.
# 3. Nothing else: cells that were there keep their places and masters.
#
# Parasitics: the SPEF extracted from eco.odb (eco_extract.tcl) for the
# nets that stay. The new nets have no parasitics here; each is given the
# capacitance of its expected wire with set_load (0.18 fF/um, M2 to M5),
# so that the branch is matched to the mean on the same extracted wires
# that sign-off reads for the rest of the tree. Placement estimates are not
# used: made after the incremental global route starts, they stop it with
# GRT-0703 (eco-7, and a trial of this script).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCT_BLOCK_DIR)/eco_route.tcl
source $::env(SCT_BLOCK_DIR)/eco_guides.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
read_extracted

# Port budgets and hold between the clocks, as eco.tcl sets them
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_cells scan_lockup_*]

# Times: get_property and sta::worst_slack give ps (the libraries' unit);
# ::clock_arrival gives seconds, taken to ps below.
proc ps {value} { return [format %.1f $value] }
proc um {value} { return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]] }

utl::info FLW 930 [format "ECO2 input: setup %s ps, hold %s ps, %d slew violations" \
  [ps [sta::worst_slack -max]] [ps [sta::worst_slack -min]] \
  [sta::max_slew_violation_count]]

# Net signatures, as eco.tcl takes them: a net whose pins, places or drawn
# masters change loses its wires and is routed again.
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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [drawn_master $inst]
}

remove_fillers
# The new and split nets are routed on the tracks that the route stage
# keeps in reserve: with the route stage's reserves (0.05 on M2, M4 and
# M6, 0.25 elsewhere), a trial of this round routed a 72 um net from the
# spine into a channel on 397 um of wire (1.05 ns of slew) around the
# spine's full edges.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
global_route -start_incremental

# ---------------------------------------------------------------------------
# Geometry
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inst_centre {inst} { return [centre [$inst getBBox]] }
# The timing view of a database pin or net (the database's names escape
# brackets as the patterns need)
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
# The instance that now drives a pin (insert_buffer may add a suffix to
# the name it is given)
proc driver_of {pin} {
  set net [sta::sta_to_db_net [get_nets -of $pin]]
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return [$it getInst] }
  }
  return NULL
}
proc iterm_centre {iterm} { return [centre [$iterm getBBox]] }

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
      set sy [expr {min(max($y, $y0), $y1)}]
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$d <= $reach && ($best eq "" || $d < $bestd)} { set best [list $sx $sy]; set bestd $d }
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# 1. Clock branch for the challenge's port registers
#
# The leaves: clock buffers of the register tree in the south band whose
# loads are the challenge's registers and whose driver stands more than
# 60 um away.
set core [$block getCoreArea]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sct_tile"} {
    set b [$inst getBBox]
    lappend tile_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
set band_top [tcl::mathfunc::min {*}[lmap b $tile_boxes {lindex $b 1}]]
set leaves {}
set old_leaf_net ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
  lassign [inst_centre $inst] lx ly
  if {$ly > $band_top} continue
  set out [[$inst findITerm Y] getNet]
  set challenge 0
  foreach t [$out getITerms] {
    if {[string match challenge/* [[$t getInst] getName]]} { set challenge 1 }
  }
  if {!$challenge} continue
  set in [[$inst findITerm A] getNet]
  foreach t [$in getITerms] {
    if {[$t isOutputSignal]} {
      lassign [inst_centre [$t getInst]] dx dy
      if {abs($dx - $lx) + abs($dy - $ly) > 60 * $dbu} {
        lappend leaves $inst
        set old_leaf_net $in
      }
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 931 "ECO2: no far-driven clock leaf of the challenge's registers found in the south band"
}
set sinks {}
foreach leaf $leaves {
  foreach t [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$t isOutputSignal]} { lappend sinks [get_full_name [iterm_pin $t]] }
  }
}
utl::info FLW 932 "ECO2: [llength $leaves] clock leaves ([join [lmap l $leaves {$l getName}] {, }]) with [llength $sinks] clock pins, driven over [$old_leaf_net getName]"

# Latency of the sinks against the mean of clk's registers, per corner (ps)
proc sink_offsets {sinks} {
  lassign [::clock_arrival::measure clk] name pins means
  set result {}
  foreach corner {slow fast} {
    set worst -1.0
    set sum 0.0
    set n 0
    dict for {pin corners} $pins {
      if {[sta::get_full_name $pin] in $sinks && [dict exists $corners $corner]} {
        set off [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
        set sum [expr {$sum + $off}]
        incr n
      }
    }
    dict set result $corner [expr {$n ? $sum / $n : 0.0}]
    dict set result mean_$corner [expr {[dict get $means $corner] * 1e12}]
  }
  return $result
}

# Challenge inputs before the change, on the extracted wires: each input's
# endpoint, its hold slack at FF and setup slack at SS, and the hold buffers
# on its path with their delays at both corners
proc path_points {path} {
  set result {}
  foreach p [get_property $path points] {
    lappend result [list [get_full_name [get_property $p pin]] [get_property $p arrival]]
  }
  return $result
}
proc hold_buffers_on {points} {
  # {instance delay}: a hold buffer's delay is its output's arrival less its input's
  set result {}
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {[regexp {^(.*(?:^|/)hold[0-9]+)/Y$} $pin -> inst] && $previous ne ""} {
      lappend result [list $inst [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $result
}
set inputs {}
# (a path found is freed by the next search, so each is read at once)
foreach port [get_ports chl_*] {
  set pname [get_full_name $port]
  set min_path [lindex [find_timing_paths -from $port -path_delay min -scenes fast] 0]
  if {$min_path eq ""} continue
  set endpoint [get_full_name [get_property $min_path endpoint]]
  set hold [get_property $min_path slack]
  set fast [dict create {*}[join [hold_buffers_on [path_points $min_path]]]]
  set max_path [lindex [find_timing_paths -from $port -path_delay max -scenes slow] 0]
  if {$max_path eq ""} continue
  set setup [get_property $max_path slack]
  set slow [dict create {*}[join [hold_buffers_on [path_points $max_path]]]]
  dict set inputs $pname [dict create endpoint $endpoint hold $hold setup $setup fast $fast slow $slow]
}
# Paths that the challenge's registers launch: the earliest hold among them
proc launch_hold {sinks} {
  set worst 1e6
  foreach sink $sinks {
    set path [lindex [find_timing_paths -from [get_pins $sink] -path_delay min -scenes fast] 0]
    if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
  }
  return $worst
}
set launch_hold_before [launch_hold $sinks]
set extracted_before [sink_offsets $sinks]

utl::info FLW 933 [format "ECO2 branch before: challenge registers %s ps (SS) and %s ps (FF) from the mean" \
  [ps [dict get $extracted_before slow]] [ps [dict get $extracted_before fast]]]

# Wire capacitance of a new net, from the distance between its pins
set wire_cap_per_um 0.18
proc load_new_net {net} {
  set box [$net getTermBBox]
  set length [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set_load [expr {$length * $::wire_cap_per_um}] [get_nets [$net getName]]
  return $length
}

# The tap: the node of the register tree in the spine with the fewest
# levels below it whose arrival leaves room for the branch; the branch
# starts beside its driver and goes down the channel next to it.
set tap_driver [$block findInst $::env(ECO2_CLOCK_TAP)]
if {$tap_driver eq "NULL"} { utl::error FLW 934 "ECO2: no clock tap instance $::env(ECO2_CLOCK_TAP)" }
# The branch starts beside this instance, on the net of its pin
# ECO2_CLOCK_TAP_PIN: Y for its own output, A for the net that feeds it
set tap_pin $::env(ECO2_CLOCK_TAP_PIN)
lassign [inst_centre $tap_driver] tx ty
# The vertical channel nearest the tap: the gap between the two tile
# columns on either side of it
set gaps {}
set edges {}
foreach b $tile_boxes { lappend edges [list [lindex $b 0] [lindex $b 2]] }
set best ""
foreach e $edges {
  set right [lindex $e 1]
  foreach f $edges {
    set left [lindex $f 0]
    if {$left > $right && $left - $right < 20 * $dbu} {
      set cx [expr {($left + $right) / 2}]
      if {$best eq "" || abs($cx - $tx) < abs($best - $tx)} { set best $cx }
    }
  }
}
set chan_x $best
set band_y [expr {([$core yMin] + $band_top) / 2}]
set lsum 0
foreach leaf $leaves { incr lsum [lindex [inst_centre $leaf] 0] }
set end_x [expr {$lsum / [llength $leaves]}]
utl::info FLW 935 "ECO2 branch: tap [$tap_driver getName]/$tap_pin at ([um $tx], [um $ty]), channel x = [um $chan_x], south band y = [um $band_y], leaves' centre x = [um $end_x]"

# Points along the branch: down the channel, then along the band
set polyline [list [list $tx $ty] [list $chan_x $ty] [list $chan_x $band_y] [list $end_x $band_y]]
proc point_at {polyline s} {
  set walked 0
  foreach a [lrange $polyline 0 end-1] b [lrange $polyline 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set len [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $len >= $s} {
      set f [expr {$len ? double($s - $walked) / $len : 0.0}]
      return [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
    }
    set walked [expr {$walked + $len}]
  }
  return [lindex $polyline end]
}
set total 0
foreach a [lrange $polyline 0 end-1] b [lrange $polyline 1 end] {
  set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}
set step [expr {$::env(ECO2_CLOCK_STEP) * $dbu}]
set stages [expr {int(ceil(double($total) / $step))}]
set clock_cell $::env(ECO2_CLOCK_CELL)

# Build from the leaves back to the tap: the last repeater drives the
# leaves, each earlier one drives the next.
set tap_net [get_nets -of [get_pins "[$tap_driver getName]/$tap_pin"]]
set loads [lmap l $leaves {get_pins [$l getName]/A}]
set branch {}
for {set i $stages} {$i >= 0} {incr i -1} {
  set p [point_at $polyline [expr {min($total, $i * $step)}]]
  set name sct_chl_clk_$i
  insert_buffer -buffer_cell $clock_cell -net $tap_net -load_pins $loads -load_pins_on_diff_nets \
    -location [list [expr {[lindex $p 0] / double($dbu)}] [expr {[lindex $p 1] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  set made [driver_of [lindex $loads 0]]
  set loads [list [get_pins "[$made getName]/A"]]
  set branch [linsert $branch 0 [$made getName]]
}
utl::info FLW 936 "ECO2 branch: [llength $branch] repeaters ($clock_cell) over [um $total] um: [join $branch {, }]"

# Match: add delay at the branch's root while the leaves come early,
# at most ECO2_CLOCK_MAX_DELAY cells
proc load_branch {branch} {
  foreach name $branch {
    load_new_net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  }
}
# The loads leave out the wires' resistance: about 3 to 4 ps a segment
# (Elmore, 45 um at about 20 ohm/um into half the wire and the next input),
# so ECO2_CLOCK_WIRE_ALLOWANCE is added to the branch's figures.
proc branch_offsets {sinks} {
  set now [sink_offsets $sinks]
  foreach corner {slow fast} {
    dict set now $corner [expr {[dict get $now $corner] + $::env(ECO2_CLOCK_WIRE_ALLOWANCE)}]
  }
  return $now
}
load_branch $branch
set now [branch_offsets $sinks]
utl::info FLW 929 [format "ECO2 branch built: challenge registers %s ps (SS) and %s ps (FF) from the mean, with the wire allowance" \
  [ps [dict get $now slow]] [ps [dict get $now fast]]]
set added 0
while {[dict get $now slow] < -$::env(ECO2_CLOCK_EARLY) && $added < $::env(ECO2_CLOCK_MAX_DELAY)} {
  set root [lindex $branch 0]
  lassign [inst_centre [$block findInst $root]] rx ry
  set name sct_chl_clk_delay_$added
  set root_pin [get_pins "$root/A"]
  insert_buffer -buffer_cell $::env(ECO2_CLOCK_DELAY_CELL) -net $tap_net -load_pins [list $root_pin] \
    -location [list [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  set branch [linsert $branch 0 [[driver_of $root_pin] getName]]
  incr added
  load_branch $branch
  set now [branch_offsets $sinks]
}
utl::info FLW 937 [format "ECO2 branch after: challenge registers %s ps (SS) and %s ps (FF) from the mean, %d delay cells at the root" \
  [ps [dict get $now slow]] [ps [dict get $now fast]] $added]

# The change in the sinks' latency, per corner
set shift_slow [expr {[dict get $now slow] - [dict get $extracted_before slow]}]
set shift_fast [expr {[dict get $now fast] - [dict get $extracted_before fast]}]
utl::info FLW 938 [format "ECO2 branch: challenge registers move by %s ps (SS) and %s ps (FF); paths they launch had %s ps of hold at FF" \
  [ps $shift_slow] [ps $shift_fast] [ps $launch_hold_before]]

# Hold buffers on the challenge inputs: with the capture edge earlier,
# each input keeps as many as its hold at FF needs, with a margin, and
# gives up the rest while its setup at SS is short of its margin.
set hold_margin $::env(ECO2_HOLD_KEEP)
set setup_margin $::env(ECO2_SETUP_WANT)
set removals {}
dict for {port info} $inputs {
  # the change applies where the input ends at one of the moved registers
  regsub {/[^/]+$} [dict get $info endpoint] "" reg
  set moved_here [expr {"$reg/CLK" in $sinks}]
  set hold [expr {[dict get $info hold] - $moved_here * $shift_fast}]
  set setup [expr {[dict get $info setup] + $moved_here * $shift_slow}]
  set removed 0
  dict for {inst dfast} [dict get $info fast] {
    if {$setup >= $setup_margin} break
    if {$hold - $dfast < $hold_margin} break
    set dslow [expr {[dict exists [dict get $info slow] $inst] ? [dict get [dict get $info slow] $inst] : $dfast}]
    set hold [expr {$hold - $dfast}]
    set setup [expr {$setup + $dslow}]
    lappend removals $inst
    incr removed
  }
  utl::info FLW 939 [format "ECO2 %s: %d of %d hold buffers removed; expected hold %s ps (FF), setup %s ps (SS)" \
    $port $removed [dict size [dict get $info fast]] [ps $hold] [ps $setup]]
}
# Each buffer is taken out by hand: its loads move to its input net, and
# both nets lose their wires. remove_buffers stops with GRT-0703 inside the
# incremental global route here (the net it keeps has a route that no
# longer reaches its new pins).
proc remove_chain_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 940 "ECO2: hold buffer $name not found" }
  set a [$inst findITerm A]
  set y [$inst findITerm Y]
  set in [$a getNet]
  set out [$y getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} {
    utl::error FLW 955 "ECO2: hold buffer $name is not between two nets of cells"
  }
  foreach net [list $in $out] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set loads {}
  foreach it [$out getITerms] {
    if {$it ne $y} { lappend loads $it }
  }
  $a disconnect
  $y disconnect
  foreach it $loads {
    $it disconnect
    $it connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
foreach name $removals {
  remove_chain_buffer $name
}
utl::info FLW 941 "ECO2: [llength $removals] hold buffers removed from the challenge inputs"

# ---------------------------------------------------------------------------
# 2. Repeaters at the middle of long nets
#
# The nets with a pin over the slew limit at any corner, on the extracted
# wires, are listed, clock nets too (ring_clk's repair buffers); the new
# nets have no wire and are left out. Each repeater's nets get the
# capacitance of their wire (set_load), so that the hold repair below sees
# the clock branches that a repeater delays.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set spin [get_pins -quiet $pin]
  if {$spin eq ""} continue
  set net [get_nets -of $spin]
  if {$net eq ""} continue
  set dbnet [sta::sta_to_db_net $net]
  if {[$dbnet getWire] eq "NULL"} continue
  if {[lsearch -exact $slew_nets $dbnet] < 0} { lappend slew_nets $dbnet }
}
utl::info FLW 942 "ECO2: [llength $slew_nets] nets with a pin over the slew limit"

# The routed wire as a graph of points (dbu), joined where two paths share
# a point or a via joins layers
proc wire_graph {wire} {
  set adj [dict create]
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set prev ""
  # junction id -> point, so that a branch starts where it leaves its trunk
  set at [dict create]
  while 1 {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set id [$dec getJunctionValue]
      set prev [expr {[dict exists $at $id] ? [dict get $at $id] : ""}]
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_VWIRE} {
      set prev ""
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$prev ne ""} { dict set at [$dec getJunctionId] $prev }
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set pt [lrange [$dec getPoint] 0 1]
      set key [join $pt ,]
      if {![dict exists $adj $key]} { dict set adj $key {} }
      if {$prev ne "" && $prev ne $key} {
        lassign [split $prev ,] px py
        lassign $pt x y
        set len [expr {abs($x - $px) + abs($y - $py)}]
        dict lappend adj $key [list $prev $len]
        dict lappend adj $prev [list $key $len]
      }
      set prev $key
      dict set at [$dec getJunctionId] $key
    }
  }
  # The router's paths meet anywhere along each other and at via stacks a
  # few nm apart, not only at their ends: a point on or beside another
  # segment is joined to that segment's ends.
  set segments {}
  dict for {key edges} $adj {
    foreach edge $edges {
      if {[string compare $key [lindex $edge 0]] < 0} { lappend segments [list $key [lindex $edge 0]] }
    }
  }
  set tolerance 60
  foreach key [dict keys $adj] {
    lassign [split $key ,] x y
    foreach seg $segments {
      lassign $seg a b
      if {$a eq $key || $b eq $key} continue
      lassign [split $a ,] ax ay
      lassign [split $b ,] bx by
      set cx [expr {min(max($x, min($ax, $bx)), max($ax, $bx))}]
      set cy [expr {min(max($y, min($ay, $by)), max($ay, $by))}]
      if {abs($cx - $x) + abs($cy - $y) > $tolerance} continue
      foreach end [list $a $b] {
        lassign [split $end ,] ex ey
        set len [expr {abs($ex - $x) + abs($ey - $y)}]
        dict lappend adj $key [list $end $len]
        dict lappend adj $end [list $key $len]
      }
    }
  }
  return $adj
}
# Length of a routed wire (dbu): its segments, vias left out
proc wire_length {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set prev ""
  set total 0
  while 1 {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set prev ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set pt [lrange [$dec getPoint] 0 1]
      if {$prev ne ""} {
        set total [expr {$total + abs([lindex $pt 0] - [lindex $prev 0]) + abs([lindex $pt 1] - [lindex $prev 1])}]
      }
      set prev $pt
    }
  }
  return $total
}
proc nearest_node {adj x y} {
  set best ""
  set bestd 0
  foreach key [dict keys $adj] {
    lassign [split $key ,] kx ky
    set d [expr {abs($kx - $x) + abs($ky - $y)}]
    if {$best eq "" || $d < $bestd} { set best $key; set bestd $d }
  }
  return $best
}
# Dijkstra from one node: {node {distance previous}}
proc shortest {adj source} {
  set dist [dict create $source 0]
  set prev [dict create]
  set open [list [list 0 $source]]
  set done [dict create]
  while {[llength $open]} {
    set open [lsort -integer -index 0 $open]
    lassign [lindex $open 0] d u
    set open [lrange $open 1 end]
    if {[dict exists $done $u]} continue
    dict set done $u 1
    foreach edge [dict get $adj $u] {
      lassign $edge v len
      set nd [expr {$d + $len}]
      if {![dict exists $dist $v] || $nd < [dict get $dist $v]} {
        dict set dist $v $nd
        dict set prev $v $u
        lappend open [list $nd $v]
      }
    }
  }
  return [list $dist $prev]
}
proc path_to {prev source target} {
  set path [list $target]
  while {$target ne $source} {
    set target [dict get $prev $target]
    set path [linsert $path 0 $target]
  }
  return $path
}

set repeater_cell $::env(ECO2_REPEATER_CELL)
set repeated 0
foreach dbnet $slew_nets {
  set netname [$dbnet getName]
  set driver ""
  set load_iterms {}
  foreach it [$dbnet getITerms] {
    if {[$it isOutputSignal]} { set driver $it } elseif {[$it isInputSignal]} { lappend load_iterms $it }
  }
  if {$driver eq "" || ![llength $load_iterms]} {
    utl::warn FLW 943 "ECO2: $netname has no cell driver or no loads; left as it is"
    continue
  }
  set adj [wire_graph [$dbnet getWire]]
  lassign [iterm_centre $driver] dx dy
  set source [nearest_node $adj $dx $dy]
  lassign [shortest $adj $source] dist prev
  set far ""
  set fard 0
  set load_dist {}
  foreach it $load_iterms {
    lassign [iterm_centre $it] lx ly
    set node [nearest_node $adj $lx $ly]
    set d [expr {[dict exists $dist $node] ? [dict get $dist $node] : 0}]
    lappend load_dist [list $it $d]
    if {$d > $fard} { set fard $d; set far $node }
  }
  if {$far eq "" || $fard < 60 * $dbu} {
    utl::warn FLW 944 "ECO2: $netname: the farthest load is [um $fard] um along the wire; left as it is"
    continue
  }
  # The point halfway along the wire to the farthest load, moved along
  # the wire to the nearest point over a row
  set nodes [path_to $prev $source $far]
  set samples {}
  set walked 0
  foreach a [lrange $nodes 0 end-1] b [lrange $nodes 1 end] {
    lassign [split $a ,] x0 y0
    lassign [split $b ,] x1 y1
    set len [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set s 0} {$s < $len} {incr s $dbu} {
      set f [expr {double($s) / $len}]
      lappend samples [list [expr {$walked + $s}] [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
    }
    set walked [expr {$walked + $len}]
  }
  set half [expr {$fard / 2}]
  set spot ""
  foreach sample [lsort -real -index 0 [lmap sm $samples {list [expr {abs([lindex $sm 0] - $half)}] {*}$sm}]] {
    lassign $sample off s x y
    set snapped [snap_to_row $x $y [expr {4 * $dbu}]]
    if {$snapped ne ""} { set spot [concat $snapped $s]; break }
  }
  if {$spot eq ""} {
    utl::warn FLW 945 "ECO2: $netname: no point of its wire lies within 4 um of a row; left as it is"
    continue
  }
  lassign $spot sx sy ss
  # Loads beyond the repeater along the wire go to it
  set moved {}
  foreach ld $load_dist {
    lassign $ld it d
    if {$d > $ss} { lappend moved [iterm_pin $it] }
  }
  if {![llength $moved]} continue
  set name sct_rep_$repeated
  insert_buffer -buffer_cell $repeater_cell -net [get_nets [$dbnet getName]] -load_pins $moved \
    -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  set made [driver_of [lindex $moved 0]]
  set name [$made getName]
  load_new_net [[$made findITerm Y] getNet]
  load_new_net [[$made findITerm A] getNet]
  utl::info FLW 946 "ECO2: $name on $netname at ([um $sx], [um $sy]), [um $ss] of [um $fard] um along the wire, [llength $moved] of [llength $load_iterms] loads"
  incr repeated
}
utl::info FLW 947 "ECO2: $repeated repeaters on long nets"

# Hold, after the branch and the repeaters: the paths that the moved
# registers launch are clocked earlier now, and a repeater on a clock net
# delays its sinks. The repair works on the extracted wires and the new
# nets' loads; its buffers go beside their loads, as in eco.tcl.
utl::info FLW 953 [format "ECO2: paths from the challenge registers: %s ps of hold at FF (%s ps before the branch)" \
  [ps [launch_hold $sinks]] [ps $launch_hold_before]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(SCT_BLOCK_DIR)/hold_place.tcl
place_hold_buffers_at_loads $masters
utl::info FLW 954 [format "ECO2 after hold repair: setup %s ps, hold %s ps; paths from the challenge registers %s ps of hold at FF" \
  [ps [sta::worst_slack -max]] [ps [sta::worst_slack -min]] [ps [launch_hold $sinks]]]

# ---------------------------------------------------------------------------
# Legalise the new cells only, then route the nets that changed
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
    utl::warn FLW 948 "ECO2: [$inst getName] moved [um $d] um by the legaliser"
    incr far_moves
  }
}
utl::info FLW 949 "ECO2: [llength $moving] new cells legalised, $far_moves moved more than 10 um, [llength $locked] held in place"

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr touched
}
utl::info FLW 951 "ECO2: wires of $touched touched nets removed"

if {[info exists ::env(ECO2_PLAN_ONLY)] && $::env(ECO2_PLAN_ONLY)} {
  utl::warn FLW 952 "ECO2: ECO2_PLAN_ONLY is set; database written unrouted"
  write_db $::env(ECO_OUTPUT)
  exit
}

global_route -end_incremental -congestion_iterations 5 -allow_congestion
# Through eco_route.tcl: after DRT-1231 the pin's net is routed again from
# its old wire and the router run again, and a route that ends with
# markers is routed again in a session of its own (the make, eco_reroute.tcl).
eco_guides_init
eco_detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco2_maze.log \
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
  set length [wire_length [$net getWire]]
  if {$spread > 20 * $dbu && $length > 2.5 * $spread} {
    utl::warn FLW 956 "ECO2: $name routed on [um $length] um for pins [um $spread] um apart"
    incr detours
  }
}
utl::info FLW 957 "ECO2: $detours routed nets over 2.5 times their pins' spread"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
