# Pin placement along the die edges

# Port names that match a pattern, bus bits in index order
proc ports_in_order {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend keyed [list [regsub {\[\d+\]$} $name ""] $index $name]
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Ports spread evenly along one edge, in order from west to east or from
# south to north, each on a routing track of the layer
proc place_edge_pins {edge layer names {first_um 0} {last_um 0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set low [expr {$first_um ? round($first_um * $dbu) : [$die xMin]}]
    set high [expr {$last_um ? round($last_um * $dbu) : [$die xMax]}]
    set fixed [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    set size {0.024 0.240}
  } else {
    set tracks [$grid getGridY]
    set low [expr {$first_um ? round($first_um * $dbu) : [$die yMin]}]
    set high [expr {$last_um ? round($last_um * $dbu) : [$die yMax]}]
    set fixed [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]
    set size {0.240 0.024}
  }

  # keep a micron clear of the corners
  set usable {}
  foreach track $tracks {
    if {$track > $low + $dbu && $track < $high - $dbu} { lappend usable $track }
  }
  set count [llength $names]
  if {$count > [llength $usable]} {
    utl::error FLW 920 "$count pins do not fit on the $edge edge ([llength $usable] tracks of $layer)"
  }

  set step [expr {$count > 1 ? double([llength $usable] - 1) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set track [lindex $usable [expr {int(round($index * $step))}]]
    if {$edge in {north south}} {
      set location [list [expr {double($track) / $dbu}] [expr {double($fixed) / $dbu}]]
    } else {
      set location [list [expr {double($fixed) / $dbu}] [expr {double($track) / $dbu}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $count
}
