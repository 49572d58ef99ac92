# Port registers brought near their mean clock arrival
#
# The port budgets count from the mean clock arrival of the registers on
# port paths, so each of them must be clocked near that mean (sign-off's
# port skew: within 50 ps at every corner). The tree builder balances all
# registers of a clock at once, and its spread at the top (about 170 ps at
# SS) leaves some port registers far from their group's mean.
#
# Each port register more than PORT_SKEW_GOAL from the group's mean at the
# slow corner moves to the leaf net, within PORT_LEAF_REACH of it, whose
# registers are clocked nearest the mean. Only leaves behind the same clock
# gate (or the same ungated root) are taken, so the register keeps its
# clock's enable. Sourced after the tree, with the flow SDC read and
# parasitics estimated; needs net_driver from clock.tcl.

set ::port_skew_goal 35.0
set ::port_leaf_reach [ord::microns_to_dbu 40.0]
set ::port_leaf_fanout 24

# The first cell above a clock net that is not a buffer: a clock gate's or
# an inverter's instance name, or the port's net name for an ungated branch.
# An inverter ends the trace, so that no register changes its clock edge.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "net:[$net getName]" }
    set master [[$driver getMaster] getName]
    if {![regexp {^BUF} $master]} { return "inst:[$driver getName]" }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "inst:[$driver getName]" }
    set net [$input getNet]
  }
  utl::error FLW 975 "Clock net [$net getName]: no root within 64 buffers"
}

# Clock arrival (ps, slow corner, midway between early and late) at a
# register's clock pin, or "" where the clock does not reach it. The caller
# brings the timer up to date first (sta::worst_slack_cmd).
proc clock_pin_arrival {clock inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} { return "" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { return "" }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Flip-flops on port paths of a clock, as odb instances (clock gates and
# macros are not moved). The scan ports, the
# scan enable and the asynchronous resets are left out, as in the
# functional mode's port budgets.
proc port_register_insts {clock} {
  sta::worst_slack_cmd max
  set skip {scan_en rst_n ring_rst_n}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in $skip || [string match scan_in* $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} continue
    lappend outputs $port
  }
  set insts [dict create]
  foreach pin [concat [sta::get_fanout -from $inputs -endpoints_only -flat] \
                      [sta::get_fanin -to $outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[clock_pin_arrival $clock $inst] eq ""} continue
    dict set insts [$inst getName] $inst
  }
  return [dict values $insts]
}

# Leaf nets of a clock: nets driven by a buffer whose every sink is a
# register's clock pin, with their root, driver box, fanout and mean register arrival
proc clock_leaves {clock} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set sum 0.0
    set count 0
    set sinks 0
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr sinks
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        # a net that feeds more of the tree is no leaf: a new sink there
        # would slow every register below it
        set inner 1
        break
      }
      set arrival [clock_pin_arrival $clock [$iterm getInst]]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$inner || $count == 0 || [llength [$net getBTerms]]} continue
    dict set leaves [$net getName] [list $net [clock_root $net] [$driver getBBox] $sinks [expr {$sum / $count}]]
  }
  return $leaves
}

proc group_mean {clock insts} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach inst $insts { set sum [expr {$sum + [clock_pin_arrival $clock $inst]}] }
  return [expr {$sum / [llength $insts]}]
}

proc group_spread {clock insts mean} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach inst $insts {
    set worst [expr {max($worst, abs([clock_pin_arrival $clock $inst] - $mean))}]
  }
  return $worst
}

proc balance_port_registers {clock} {
  global port_skew_goal port_leaf_reach port_leaf_fanout
  set insts [port_register_insts $clock]
  if {![llength $insts]} { utl::error FLW 976 "No port registers found on $clock" }
  set mean [group_mean $clock $insts]
  set start_worst [group_spread $clock $insts $mean]
  utl::info FLW 972 [format "%s: %d port registers, mean %.1f ps, worst %.1f ps from it at SS" \
    $clock [llength $insts] $mean $start_worst]
  set undo {}
  for {set round 1} {$round <= 4} {incr round} {
    set leaves [clock_leaves $clock]
    set taken [dict create]
    set moves 0
    foreach inst $insts {
      set arrival [clock_pin_arrival $clock $inst]
      if {abs($arrival - $mean) <= $port_skew_goal} continue
      set pin [$inst findITerm CLK]
      set here [$pin getNet]
      set root [clock_root $here]
      set box [$inst getBBox]
      set best ""
      set best_off [expr {abs($arrival - $mean) - 15.0}]
      dict for {name leaf} $leaves {
        lassign $leaf net leaf_root driver sinks leaf_arrival
        if {$net eq $here || $leaf_root ne $root} continue
        if {$sinks >= $port_leaf_fanout || [dict exists $taken $name]} continue
        set distance [expr {abs((([$driver xMin] + [$driver xMax]) / 2) - (([$box xMin] + [$box xMax]) / 2)) + abs((([$driver yMin] + [$driver yMax]) / 2) - (([$box yMin] + [$box yMax]) / 2))}]
        if {$distance > $port_leaf_reach} continue
        set off [expr {abs($leaf_arrival - $mean)}]
        if {$off < $best_off} {
          set best $leaf
          set best_name $name
          set best_off $off
        }
      }
      if {$best eq ""} continue
      lassign $best net
      lappend undo [list $pin $here]
      utl::info FLW 969 [format "Port register %s: %s (%.1f ps) -> %s (%.1f ps), mean %.1f ps" \
        [$inst getName] [$here getName] $arrival [$net getName] [lindex $best 4] $mean]
      $pin disconnect
      $pin connect $net
      # one new sink a leaf a round, so that no leaf slows down under them
      dict set taken $best_name 1
      incr moves
    }
    if {$moves == 0} break
    estimate_parasitics -placement
    set mean [group_mean $clock $insts]
  }
  set worst [group_spread $clock $insts $mean]
  if {$worst >= $start_worst} {
    foreach move [lreverse $undo] {
      lassign $move pin net
      $pin disconnect
      $pin connect $net
    }
    estimate_parasitics -placement
    set mean [group_mean $clock $insts]
    utl::info FLW 974 [format "%s: moves left the worst port register at %.1f ps; %d moves undone" \
      $clock $worst [llength $undo]]
    set undo {}
    set worst [group_spread $clock $insts $mean]
  }
  utl::info FLW 973 [format "%s: %d port registers moved to other leaves; mean %.1f ps, worst %.1f ps from it at SS" \
    $clock [llength $undo] $mean $worst]
}
