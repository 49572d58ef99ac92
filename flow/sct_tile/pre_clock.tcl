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

# Constants behind an inverter or buffer
# Synthesis of some netlists leaves a tie cell driving one inverter that
# drives a read multiplexer's select of 193 loads (u_regfile/u_read_*/_1765_
# in a rebuild from a clean checkout, where each such net reached 1.27 ns of
# slew against 320 ps at sign-off). The net is constant, so no repair
# buffers it, and the tie split below sees only the tie's own net. Each
# inverter or buffer whose input is driven by a tie cell alone is replaced
# by a tie cell of its output's value on its output net; chains of them
# are taken one stage a round.
proc tie_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} { return "" }
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { return "" }
  set master [[$driver getMaster] getName]
  if {[string match TIEHI* $master]} { return [list $driver 1] }
  if {[string match TIELO* $master]} { return [list $driver 0] }
  return ""
}
set tie_hi [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_lo [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
if {$tie_hi eq "NULL" || $tie_lo eq "NULL"} { utl::error FLW 966 "No TIEHIx1 or TIELOx1 master" }
set folded 0
for {set round 0} {$round < 8} {incr round} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} continue
    set tie [tie_driver $in]
    if {$tie eq ""} continue
    lappend found [list $inst $in $out [expr {[string match INV* $master] ? ![lindex $tie 1] : [lindex $tie 1]}]]
  }
  if {![llength $found]} break
  foreach entry $found {
    lassign $entry inst in out value
    set name [$inst getName]
    set loads [llength [$out getITerms]]
    lassign [$inst getLocation] x y
    set tie [odb::dbInst_create $block [expr {$value ? $tie_hi : $tie_lo}] "${name}_const"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $out
    # The tie that fed it goes too once it drives nothing
    lassign [tie_driver $in] old_tie old_value
    if {$old_tie ne "" && [llength [$in getITerms]] == 1} {
      odb::dbInst_destroy $old_tie
      odb::dbNet_destroy $in
    }
    utl::info FLW 967 "Constant $value behind $name ([expr {$loads - 1}] loads) now from a tie cell"
    incr folded
  }
}
utl::info FLW 968 "$folded inverters or buffers of a constant replaced by tie cells"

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
