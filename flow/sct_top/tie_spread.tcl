# Constant nets spread over the die
#
# The sequencer sends only EVAL and MERGE, so cmd_op[1] is constant 0, and
# synthesis left one tie cell and one BUFx2 for the 16 tiles' cmd_op[1]
# pins, 582 um apart at the far ends. The repair steps do not buffer a
# constant net, and the pins' slew read 1.85 to 3.9 ns against the views'
# 320 ps on grt-14 (route-1's sign-off listed the same kind of net). Each
# load of a tie net whose loads span more than SCT_TIE_SPAN um gets a tie
# cell of its own, placed at the load's pin for the legaliser to move
# beside it; the buffers between the old tie and its loads go, and so does
# the old tie once it drives nothing.
#
# Sourced by eco.tcl on the routed top, after global_route -start_incremental,
# so that the new nets are routed.

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Loads of a tie net, through buffers, and the buffers on the way
proc tie_loads {tie} {
  set loads {}
  set buffers {}
  set todo [list [[tie_output $tie] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend todo [[tie_output $inst] getNet]
        continue
      }
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc spread_ties {span_um} {
  set block [ord::get_db_block]
  set span_limit [ord::microns_to_dbu $span_um]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { lappend ties $inst }
  }
  set count 0
  set nets 0
  foreach tie $ties {
    if {[tie_output $tie] eq "" || [[tie_output $tie] getNet] eq "NULL"} continue
    lassign [tie_loads $tie] loads buffers
    if {![llength $loads]} continue
    set x0 ""
    foreach iterm $loads {
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x0 x1 y0 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {($x1 - $x0) + ($y1 - $y0) <= $span_limit} continue
    set master [$tie getMaster]
    set tie_name [$tie getName]
    incr nets
    foreach iterm $loads {
      set name "tie_local_$count"
      incr count
      set new [odb::dbInst_create $block $master $name]
      set box [$iterm getBBox]
      $new setLocation [$box xMin] [$box yMin]
      $new setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      [tie_output $new] connect $net
      $iterm disconnect
      $iterm connect $net
    }
    foreach inst [concat $buffers [list $tie]] {
      set net [[tie_output $inst] getNet]
      set input_nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input_nets [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      foreach net $input_nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
    }
    utl::info FLW 994 [format "ECO: tie %s fed %d loads over %.0f um through %d buffers; each load has a tie of its own" \
      $tie_name [llength $loads] [ord::dbu_to_microns [expr {($x1 - $x0) + ($y1 - $y0)}]] [llength $buffers]]
  }
  utl::info FLW 995 "ECO: $count tie cells placed for $nets constant nets"
  return $count
}
