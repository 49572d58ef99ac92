# Outline of a placed block for its picture: die, regions, cells by group, pins
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

proc box_line {kind name box} {
  return "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out [box_line die - [$block getDieArea]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line region [$region getName] $box]
  }
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage - [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set kind [$group getName]
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* [$master getName]]} {
    set kind scan_flop
  } else {
    set kind logic
  }
  puts $out [box_line cell $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line pin [$bterm getName] $box]
    }
  }
}
close $out
