# Cells over the tiles and SRAMs, moved into the nearest channel before legalisation
#
# repair_design buffers the long spine-to-tile nets at their Steiner points,
# many of which lie over a tile. The legaliser then searches outward from
# there and, for a buffer in the middle of a tile, does not finish. We move
# each such cell straight across the nearer edge of the macro's halo, so it
# starts in the channel beside the macro and only moves a few sites.

set block [ord::get_db_block]

# Placement regions end with global placement
# The legaliser keeps every cell outside a group out of all regions, and the
# regions cover the spine, the south band and the west and status slots, so
# repair buffers of top-level nets would have only the channels left.
foreach group [$block getGroups] {
  set region [$group getRegion]
  utl::info FLW 921 "Releasing group [$group getName] ([llength [$group getInsts]] cells)"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Cells on the macros
set halo [ord::microns_to_dbu 2.2]
set core [$block getCoreArea]

set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  if {[$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue

    # nearest side of the box, kept inside the core
    set choices [list \
      [list [expr {$x - ($x0 - $width)}] [expr {$x0 - $width}] $y] \
      [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - ($y0 - $height)}] $x [expr {$y0 - $height}]] \
      [list [expr {$y1 - $y}] $x $y1]]
    set best ""
    foreach choice [lsort -integer -index 0 $choices] {
      lassign $choice distance new_x new_y
      if {$new_x < [$core xMin] || $new_y < [$core yMin]} continue
      if {$new_x + $width > [$core xMax] || $new_y + $height > [$core yMax]} continue
      set best [list $new_x $new_y]
      break
    }
    if {$best ne ""} {
      $inst setLocation {*}$best
      incr moved
    }
    break
  }
}
utl::info FLW 920 "Cells moved off the tiles and SRAMs before legalisation: $moved."
