# Flip-flop skew repair on the extracted wires, for eco.tcl
#
# The branch trim in clock.tcl balances the gated branches on placement
# estimates. Once the tile is routed, a branch can still arrive well before
# the latest flip-flops, and the tree builder now and then leaves a single
# flip-flop on an upper buffer of its branch. Here the arrival of every
# flip-flop clock pin of clk is taken at SS, by the final report's measure.
# A gated branch whose earliest flip-flop arrives more than TILE_SKEW_LIMIT
# ps before the latest one gets a buffer ahead of its gate, as long as its
# own latest flip-flop stays at or below the latest. A flip-flop still too
# early after that gets delay cells at its clock pin. The new cells sit
# beside the gate or the flip-flop and are legalised with the repair cells.
# The new nets have no wires in this session, so their arrivals are a
# little early; the final report's extraction is what counts. New nets and
# cells take different names: with one stem for both, the final SPEF had
# no parasitics for some of the new nets and the views stopped (FLW 991).

# {pin slow_ps} of the flip-flop clock pins of clk, lockup latches left out
proc skew_arrivals {} {
  set result {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} { utl::error FLW 1551 "Skew repair: no clock pin of clk found" }
  dict for {pin corners} [dict get $latencies clk] {
    if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [string map {\\ {}} [get_full_name $pin]]
    set ::skew_pin($name) $pin
    dict set result $name [expr {[dict get $corners slow] * 1e12}]
  }
  return $result
}

# Clock pins below a net, through the tree's buffers and inverters
proc skew_branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[skew_branch_pins [$output getNet]]
        }
      }
    } else {
      lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc skew_range {times} {
  set values [dict values $times]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc repair_flop_skew {limit cell} {
  set block [ord::get_db_block]
  set times [skew_arrivals]
  lassign [skew_range $times] first last
  utl::info FLW 1552 [format "Skew repair input: %d flip-flops at %.1f to %.1f ps at SS (spread %.1f ps, limit %.1f)" \
    [dict size $times] $first $last [expr {$last - $first}] $limit]

  # Gated branches
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  # The first round assumes 20 ps a buffer; later rounds take the largest
  # shift that a buffer gave.
  set step 20.0
  set gate_buffers 0
  for {set round 0} {$round < 4} {incr round} {
    set moved {}
    foreach gate $gates {
      set pins [skew_branch_pins [[$gate findITerm GCLK] getNet]]
      set values {}
      foreach pin $pins {
        if {[dict exists $times $pin]} { lappend values [dict get $times $pin] }
      }
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      if {$low >= $last - $limit || $high + $step > $last} continue
      set box [$gate getBBox]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name skew_trim -net_name skew_trim_net
      utl::info FLW 1553 [format "Skew repair: buffer ahead of %s, its branch at %.1f to %.1f ps" [$gate getName] $low $high]
      lappend moved [list $pins $high]
    }
    if {![llength $moved]} break
    incr gate_buffers [llength $moved]
    sta::worst_slack_cmd max
    set times [skew_arrivals]
    set step 0.0
    foreach entry $moved {
      lassign $entry pins high
      set values {}
      foreach pin $pins {
        if {[dict exists $times $pin]} { lappend values [dict get $times $pin] }
      }
      set step [expr {max($step, [tcl::mathfunc::max {*}$values] - $high)}]
    }
  }

  # Single flip-flops
  set chains 0
  dict for {pin time} $times {
    if {$time >= $last - $limit} continue
    set sta_pin $::skew_pin($pin)
    set box [[[sta::sta_to_db_pin $sta_pin] getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set now $time
    set cells 0
    while {$now < $last - $limit && $cells < 4} {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $sta_pin] -load_pins [list $sta_pin] \
        -location $location -buffer_name skew_delay -net_name skew_delay_net
      incr cells
      sta::worst_slack_cmd max
      set now [expr {[dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] clk slow] * 1e12}]
    }
    utl::info FLW 1554 [format "Skew repair: %s from %.1f to %.1f ps with %d delay cells" $pin $time $now $cells]
    incr chains
  }

  lassign [skew_range [skew_arrivals]] first last
  utl::info FLW 1555 [format "Skew repair: %d gate buffers, %d flip-flops with delay cells; %.1f to %.1f ps at SS (spread %.1f ps) before the wires are routed" \
    $gate_buffers $chains $first $last [expr {$last - $first}]]
}
