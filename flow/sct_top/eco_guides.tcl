# Route guides from a net's old wire, for eco_route.tcl's retry after
# DRT-1231, in an ECO script that has no guide procedures of its own
# (eco.tcl). The procedures are those of eco11.tcl; eco_guides_init reads
# the gcell grid, so it runs after global_route -start_incremental.
proc eco_guides_init {} {
  set block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { utl::error FLW 1556 "ECO guides: the database has no gcell grid" }
  set ::gx [$grid getGridX]
  set ::gy [$grid getGridY]
  set die [$block getDieArea]
  lappend ::gx [$die xMax]
  lappend ::gy [$die yMax]
  set ::routing_layers {}
  foreach l [$::tech getLayers] {
    if {[$l getType] eq "ROUTING" && [$l getRoutingLevel] >= 1 && [$l getRoutingLevel] <= 7} {
      lappend ::routing_layers [$l getName]
    }
  }
}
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
# The old wire's boxes; round each pin's shape, one gcell more on M1 to the
# pin's layer (at least M2); from each pin's gcell to the nearest box, on
# every layer from the pin's to one above that box's layer.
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
