# Before the tree: regions, tie nets, inverter pairs, port buffers and clock gates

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

# Inverter pairs
# Module boundaries leave a few inverters that drive nothing but a second
# inverter. One such pair sits on the cmd_valid path to the staging gate's
# enable, so each pair is taken out and its loads join the first input.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set pairs {}
set taken [dict create]
foreach first [$block getInsts] {
  if {![string match INV* [[$first getMaster] getName]]} continue
  set middle [[$first findITerm Y] getNet]
  if {$middle eq "NULL" || [$middle getSigType] ne "SIGNAL" || [llength [$middle getBTerms]]} continue
  set loads [input_loads $middle]
  if {[llength $loads] != 1} continue
  set second [[lindex $loads 0] getInst]
  if {![string match INV* [[$second getMaster] getName]]} continue
  set source [[$first findITerm A] getNet]
  set target [[$second findITerm Y] getNet]
  if {$source eq "NULL" || $target eq "NULL" || [llength [$target getBTerms]]} continue
  # Pairs that share a cell or a net are left for another run.
  set objects [list $first $second $source $middle $target]
  set shared 0
  foreach object $objects {
    if {[dict exists $taken $object]} {
      set shared 1
    }
  }
  if {$shared} continue
  foreach object $objects {
    dict set taken $object 1
  }
  lappend pairs [list $first $second $source $middle $target]
}
foreach pair $pairs {
  lassign $pair first second source middle target
  foreach iterm [input_loads $target] {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $target
}
utl::info FLW 964 "Removed [llength $pairs] inverter pairs"

# Port buffers
# Scan stitching joins each scan_in port straight to the first flop of its
# chain, and repair gave seven of the eight a hold buffer only by chance.
# Every input port that still meets logic gets a buffer next to its pin.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in {clk ring_clk}} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [expr {[ord::dbu_to_microns [$box yMin]] - 1.5}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location $location -buffer_name port_buffer
  utl::info FLW 965 "Buffer added at input [$bterm getName]"
}

# Clock gates in the flops' flavour
# Synthesis maps every gate to ICGx2_ASAP7_75t_R, and repair never resizes a
# clock gate. The LVT cell is faster through CLK to GCLK and has 15 ps less
# enable setup at SS. The staging and challenge gates take their enables
# straight from the cmd_ and chl_ ports and are clocked ahead of their
# registers, so they get the SLVT cell (about 25 ps less setup than RVT).
set fast_gates {u_load/u_staging_gate/u_icg u_datapath/u_challenge_gate/u_icg}
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R"} continue
  set flavour [expr {[$inst getName] in $fast_gates ? "SL" : "L"}]
  $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_$flavour]
}
