# Placement regions for groups of instances

# Standard cells whose names start with one of the prefixes
proc instances_under {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {"\\" ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area_um2 {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# A region over a box in microns, with a group that holds the instances.
# Members must stay inside; an inclusive region lets other cells in too.
proc create_group_region {name type box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1

  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 930 [format "Region %s: %d cells, %.1f um2 of cells in %.1f x %.1f um" \
    $name [llength $insts] [cell_area_um2 $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  return $region
}
