# Hold buffers beside their loads
#
# repair_timing -hold puts a hold buffer where it splits the net, and in
# eco-9 some of them stood at the driver's end of a long net: a BUFx2 at
# x = 219 um drove g_tile[2].tile/ring_in_data[1] about 100 um away, and
# final-9 read 1.5 ns of slew at that pin. The ECO session cannot see it,
# since the nets that the repair makes have no parasitics there. Each new
# hold buffer is therefore moved onto the centre of the loads that its
# chain of hold buffers ends in, so that the long wire stays on the
# original driver, which was sized for it, and the legaliser then finds
# the buffer a site beside the loads.
#
# Sourced by eco.tcl after the hold repair and before the legaliser;
# 'masters' holds the names of the cells that were there before.

proc hold_place_is_new_buffer {inst masters} {
  return [expr {![dict exists $masters [$inst getName]] &&
                [regexp {(^|/)hold[0-9]+$} [$inst getName]]}]
}

# Centres (dbu) of the pins that a hold buffer's chain ends in
proc hold_place_ends {inst masters depth} {
  if {$depth > 64} { utl::error FLW 950 "Hold chain through [$inst getName] longer than 64 buffers" }
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      set next [$load getInst]
      if {[hold_place_is_new_buffer $next $masters]} {
        lappend ends {*}[hold_place_ends $next $masters [expr {$depth + 1}]]
      } else {
        set box [$load getBBox]
        lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $ends
}

proc place_hold_buffers_at_loads {masters} {
  set block [ord::get_db_block]
  set moved 0
  set far 0
  foreach inst [$block getInsts] {
    if {![hold_place_is_new_buffer $inst $masters]} continue
    set ends [hold_place_ends $inst $masters 0]
    if {[llength $ends] == 0} { utl::error FLW 951 "Hold buffer [$inst getName] drives no load" }
    set x 0
    set y 0
    foreach end $ends {
      incr x [lindex $end 0]
      incr y [lindex $end 1]
    }
    set x [expr {$x / [llength $ends]}]
    set y [expr {$y / [llength $ends]}]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance > [ord::microns_to_dbu 20.0]} { incr far }
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 952 "Hold ECO: $moved hold buffers placed at their loads, $far of them more than 20 um away before"
}
