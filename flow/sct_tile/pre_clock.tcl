# Before the tree: release the placement regions, split the tie nets

# Placement regions end with placement
# The legaliser keeps every cell outside a group out of all regions, and the
# regions cover the core apart from two 6.8 um columns. Tree and repair
# buffers then have nowhere to go, so the groups and regions are removed
# here. Later legalisation moves cells only by small steps, which keeps the
# placed arrangement.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  utl::info FLW 960 "Releasing group [$group getName] ([llength [$group getInsts]] cells)"
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# One tie cell per load
# Hierarchical synthesis leaves four constant nets of 877 loads each in the
# register file's read multiplexers. Their slew (1.7 ns) breaks the limit,
# and repair_design does not buffer constants, so each load gets its own tie.
foreach pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$pin] 0]
}
