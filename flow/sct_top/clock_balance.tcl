# Clock tree steps of the top after the tree builder: local buffers for
# isolated sinks, and the tiles' flip-flops balanced with the top's
# registers. Sourced by clock.tcl; needs net_driver from it.

# Local buffers for isolated clock sinks
# A register far from the buffer that drives its clock net (the per-tile
# reset copies sit beside their tiles, away from other registers) gets a
# buffer of its own beside it, so that the long wire is driven by a buffer
# and the clock slew at the register stays within the limit.
proc buffer_far_sinks {} {
  set block [ord::get_db_block]
  set far_limit [ord::microns_to_dbu 50.0]
  set far_count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(S?DF|DLL|DHL|ICG)} $master]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} continue
    set from [$driver getBBox]
    set to [$inst getBBox]
    set distance [expr {abs((([$from xMin] + [$from xMax]) / 2) - (([$to xMin] + [$to xMax]) / 2)) + abs((([$from yMin] + [$from yMax]) / 2) - (([$to yMin] + [$to yMax]) / 2))}]
    if {$distance <= $far_limit} continue
    set location [list [ord::dbu_to_microns [$to xMin]] [ord::dbu_to_microns [$to yMin]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
      -location $location -buffer_name clk_local -net_name clk_local_net
    utl::info FLW 990 [format "Clock sink %s %.1f um from %s: local buffer" [$inst getName] \
      [ord::dbu_to_microns $distance] [$driver getName]]
    incr far_count
  }
  if {$far_count > 64} {
    utl::error FLW 991 "$far_count clock sinks far from their drivers: the tree itself needs mending"
  }
  utl::info FLW 992 "Local buffers for $far_count isolated clock sinks"
  estimate_parasitics -placement
}

# A buffer beside each tile's clock pins
# A leaf of the tree drives up to four tiles over long wires; the slew at
# the tile's pin then grows and the tile's own tree gets slower than its
# view says (route-1: 156 ps of slew at a tile's clk pin, and the tile's root
# buffer 100 ps instead of 30). Each tile clock pin gets a buffer of its own
# at the pin, which the legaliser moves into the channel beside the tile.
proc buffer_tile_clock_pins {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sct_tile"} continue
    foreach pin_name {clk ring_clk} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 986 "Tile [$inst getName] has no $pin_name net"
      }
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/$pin_name"] \
        -location $location -buffer_name "tile_$pin_name\_pin" -net_name "tile_$pin_name\_pin_net"
      incr count
    }
  }
  if {$count != 32} { utl::error FLW 987 "$count tile clock pins buffered, not 32" }
  utl::info FLW 988 "A buffer beside each of the $count tile clock pins"
  estimate_parasitics -placement
}

# Tiles' flip-flops balanced with the top's registers (DR-11)
# The tree builder balances the tiles' clock pins by the insertion delay of
# their view; the tiles' flip-flops are where the balance counts. At the
# slow corner, the mean of each tile's clock-pin arrival plus its view's
# insertion (midway between the view's min and max clock-tree path, rising)
# is set against the mean arrival of the top's registers, and delay buffers
# go at the root of whichever side is early.
proc view_insertion {lib pin} {
  set text [read [set file [open $lib]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { utl::error FLW 993 "No pin $pin in $lib" }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0} { utl::error FLW 994 "No $type on $pin in $lib" }
    if {![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $text -> value]} {
      utl::error FLW 995 "No scalar cell_rise for $type on $pin in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc tile_flop_arrival {clock pin_name lib} {
  set insertion [view_insertion $lib $pin_name]
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sct_tile"} continue
    set pin [get_pins "[$inst getName]/$pin_name"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow]} { utl::error FLW 996 "No $clock arrival at [get_full_name $pin]" }
    set sum [expr {$sum + [sta::time_sta_ui [dict get $times $clock slow]] + $insertion}]
    incr count
  }
  if {$count != 16} { utl::error FLW 997 "$count tile $pin_name pins found, not 16" }
  return [expr {$sum / $count}]
}

proc balance_tiles {clock pin_name lib} {
  set block [ord::get_db_block]
  # The tree builder gives the registers a tree of their own below the net
  # CLOCK_regs; the tiles' side ends in the buffers beside their pins.
  set regs_net [$block findNet "${clock}_regs"]
  if {$regs_net eq "NULL" || [net_driver $regs_net] eq ""} {
    utl::error FLW 998 "The tree of $clock has no register branch ${clock}_regs"
  }
  set tile_buffers {}
  foreach inst [$block getInsts] {
    if {[string match "tile_${pin_name}_pin*" [$inst getName]]} { lappend tile_buffers $inst }
  }
  if {[llength $tile_buffers] != 16} {
    utl::error FLW 985 "[llength $tile_buffers] buffers beside the tiles' $pin_name pins, not 16"
  }
  for {set count 0} {$count < 12} {incr count} {
    set gap [expr {[tile_flop_arrival $clock $pin_name $lib] - [mean_clock_arrival $clock slow]}]
    if {abs($gap) < 12.0} break
    if {$gap > 0} {
      set roots [list [net_driver $regs_net]]
    } else {
      set roots $tile_buffers
    }
    foreach root $roots {
      set box [$root getBBox]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$root getName]/A"] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name "tile_balance_$clock" -net_name "tile_balance_net_$clock"
    }
    estimate_parasitics -placement
  }
  utl::info FLW 999 [format "%s: tiles' flip-flops %.1f ps after the top's registers at SS, %d delay steps" \
    $clock $gap $count]
}
