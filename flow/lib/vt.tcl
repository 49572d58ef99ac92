# Threshold-voltage moves on the database

# Every cell of one flavour moved to another with the same footprint and pins
proc swap_flavour {from to} {
  set db [ord::get_db]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match "*_ASAP7_75t_$from" $name]} continue
    set master [$db findMaster [regsub "_$from\$" $name "_$to"]]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr moved
  }
  utl::info FLW 950 "Moved $moved cells from the $from flavour to $to."
}
