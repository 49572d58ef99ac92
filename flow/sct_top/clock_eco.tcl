# Clock ECO on the routed top, on extracted wires
#
# Two mends that the tree stage can't make, since its parasitics are
# estimates (see the third top's sign-off in the run records):
#
# - Clock slew: a register or latch whose clock pin's slew is over the
#   specification's 60 ps at TT gets a buffer of its own beside it. final-3 had two such pins, both on
#   ring_clk nets that a repair buffer drives over a long wire
#   (scan_lockup_tile[11], 90.4 ps at TT, and resets/tile_ring_rst_n[6]).
# - Late port registers: the challenge's port registers in the south band
#   hang from leaves that one repair buffer drives 96 um away, and were
#   clocked 124 ps after the mean of clk's registers at SS on final-3
#   (port skew limit 50 ps). The leaves of port registers that are more
#   than late_ps after the mean at the slow or the fast corner get a
#   branch of their own: a chain of as many buffers as the stages it
#   replaces (three at most), tapped from the net that many stages above
#   the leaves and laid out straight from the tap's driver to the leaves.
#   eco.tcl gives late_ps = 50, the limit itself, so that only registers
#   that break it are moved: on route-3's extraction that is the south
#   band's four leaves (124 ps late); the next group, 45.7 ps late at one
#   leaf net of the west, keeps the tree's branch. A trial with 30 ps
#   moved three groups and began hold repair at -61.5 ps instead of -42.8.
#
# Sourced by eco.tcl after the SPEF and the SDC are read and
# global_route -start_incremental has run; needs port_balance.tcl (port
# registers, clock arrivals), whose net_driver this file gives. New cells are legalised and routed with the
# ECO's other cells.

proc clock_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# port_balance.tcl's name for it (clock.tcl gives it in the tree stage)
proc net_driver {net} { return [clock_eco_driver $net] }

proc clock_eco_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin's largest slew (ps) at one corner, as report_slews gives it
proc clock_eco_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]] {
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  if {$worst eq ""} { utl::error FLW 959 "No slew read for [get_full_name $pin]: '$text'" }
  return $worst
}

proc buffer_slow_clock_pins {limit_ps corner} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set slow {}
  foreach inst [$block getInsts] {
    if {![regexp {^(S?DF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} continue
    set slew [clock_eco_slew $pin $corner]
    if {$slew > $limit_ps} { lappend slow [list $inst $slew] }
  }
  if {[llength $slow] > 32} {
    utl::error FLW 960 "[llength $slow] clock pins over $limit_ps ps of slew: the tree itself needs mending"
  }
  foreach item $slow {
    lassign $item inst slew
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
      -location $location -buffer_name clk_slew -net_name clk_slew_net
    utl::info FLW 961 [format "Clock pin %s/CLK: %.1f ps of slew at $corner; buffer of its own" [$inst getName] $slew]
  }
  utl::info FLW 962 "Clock ECO: [llength $slow] clock pins over $limit_ps ps of slew buffered"
}

# Clock arrival (ps) at a register's clock pin at a corner
proc clock_eco_arrival {clock inst corner} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc branch_late_port_leaves {clock late_ps master} {
  set block [ord::get_db_block]
  set insts [port_register_insts $clock]
  if {![llength $insts]} { utl::error FLW 963 "No port registers found on $clock" }
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  # leaves of the late port registers, grouped by the net that feeds them
  set groups [dict create]
  set late 0
  foreach inst $insts {
    set off 0.0
    foreach corner {slow fast} {
      set arrival [clock_eco_arrival $clock $inst $corner]
      if {$arrival eq ""} continue
      set off [expr {max($off, $arrival - [dict get $means $corner])}]
    }
    if {$off <= $late_ps} continue
    incr late
    set leaf [clock_eco_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      utl::warn FLW 964 "Port register [$inst getName] is [format %.1f $off] ps late but not on a buffered leaf"
      continue
    }
    set feed [[$leaf findITerm A] getNet]
    dict set groups [$feed getName] leaves [$leaf getName] $leaf
    if {![dict exists $groups [$feed getName] late] || [dict get $groups [$feed getName] late] < $off} {
      dict set groups [$feed getName] late $off
    }
  }
  utl::info FLW 965 [format "%s: %d of %d port registers more than %.1f ps after the mean (%.1f ps SS, %.1f ps FF)" \
    $clock $late [llength $insts] $late_ps [dict get $means slow] [dict get $means fast]]
  set lib_master [[ord::get_db] findMaster $master]
  set branch 0
  dict for {feed_name group} $groups {
    set leaves [dict values [dict get $group leaves]]
    # the stages above the leaves that the branch replaces, up to the
    # first net whose driver is not a buffer
    set net [$block findNet $feed_name]
    set stages 0
    while {$stages < 3} {
      set driver [clock_eco_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set up [[$driver findITerm A] getNet]
      if {$up eq "NULL"} break
      set net $up
      set tap_driver $driver
      incr stages
    }
    if {$stages == 0} {
      utl::warn FLW 966 "Leaves under $feed_name: no buffer above them to tap past"
      continue
    }
    # the chain starts beside the tap net's driver, so that the tap takes
    # little more wire
    set source [clock_eco_driver $net]
    if {$source eq ""} { set source $tap_driver }
    lassign [clock_eco_centre [$source getBBox]] x0 y0
    set sx 0
    set sy 0
    foreach leaf $leaves {
      lassign [clock_eco_centre [$leaf getBBox]] x y
      incr sx $x
      incr sy $y
    }
    set x1 [expr {$sx / [llength $leaves]}]
    set y1 [expr {$sy / [llength $leaves]}]
    set in $net
    for {set k 0} {$k < $stages} {incr k} {
      set f [expr {$stages == 1 ? 0.9 : 0.05 + 0.85 * $k / double($stages - 1)}]
      set name "clk_branch_${branch}_$k"
      set buffer [odb::dbInst_create $block $lib_master $name]
      $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $f)}] [expr {round($y0 + ($y1 - $y0) * $f)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $in
      set out [odb::dbNet_create $block "${name}_net"]
      $out setSigType CLOCK
      [$buffer findITerm Y] connect $out
      set in $out
    }
    foreach leaf $leaves {
      set a [$leaf findITerm A]
      $a disconnect
      $a connect $in
    }
    utl::info FLW 967 [format "Clock branch %d: %d leaves (%.1f ps late) moved from %s to %d buffers tapped from %s (%s)" \
      $branch [llength $leaves] [dict get $group late] $feed_name $stages [$net getName] [$tap_driver getName]]
    incr branch
  }
  utl::info FLW 968 "Clock ECO: $branch branches for late port registers"
}
