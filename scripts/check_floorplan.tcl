# Floorplan and scan targets of a placed level, for openroad -exit.
#   BLOCK=sct_tile ODB=build/sct_tile/placed.odb FLOORPLAN_ODB=build/sct_tile/floorplan.odb \
#   CONFIG=flow/sct_tile/config.mk NETLIST=build/sct_tile/synth.v openroad -no_splash -exit scripts/check_floorplan.tcl
source [file dirname [info script]]/../flow/lib/scan.tcl

# Targets of each level
set targets {
  sct_tile {
    utilisation 58 aspect {0.95 1.05} top_layer M6 supply_top_layer M6 chains 8
    pin_sides {* north} keepout {} macro_orientation {} regions {register_file multiplier_west multiplier_east pin_edge}
  }
  sct_top {
    utilisation {} aspect {1.10 1.30} top_layer M7 supply_top_layer M9 chains 12
    pin_sides {lk* west * south} keepout {40 40} macro_orientation {fakeram_256x64 MY} regions {}
  }
}
set target [dict get $targets $::env(BLOCK)]

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc config_value {name} {
  set file [open $::env(CONFIG) r]
  set text [read $file]
  close $file
  if {[regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} { return [string trim $value] }
  return ""
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc box_area {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# Utilisation and shape
if {[info exists ::env(FLOORPLAN_ODB)] && [dict get $target utilisation] ne ""} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
  set floorplan [[$floorplan_db getChip] getBlock]
  set start [expr {100.0 * [core_cell_area $floorplan] / [box_area $floorplan [$floorplan getCoreArea]]}]
  set wanted [dict get $target utilisation]
  result [expr {abs($start - $wanted) <= 1.5}] [format "starting utilisation %.1f%% (target %d%%)" $start $wanted]
  # A level sized by utilisation must ask for the target; one whose outline is fixed by DIE_AREA
  # is judged by the starting utilisation above alone.
  if {[config_value DIE_AREA] ne ""} {
    puts "note  outline fixed by DIE_AREA = [config_value DIE_AREA]"
  } else {
    result [expr {[config_value CORE_UTILIZATION] == $wanted}] "CORE_UTILIZATION = [config_value CORE_UTILIZATION]"
  }
  odb::dbDatabase_destroy $floorplan_db
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

set placed [expr {100.0 * [core_cell_area $block] / [box_area $block $core]}]
puts [format "note  standard cells over the core %.1f%%" $placed]
set ratio [expr {double([$die dx]) / [$die dy]}]
lassign [dict get $target aspect] low high
result [expr {$ratio >= $low && $ratio <= $high}] [format "die %.1f x %.1f um, width to height %.2f" \
  [microns [$die dx]] [microns [$die dy]] $ratio]

# Routing layers
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result [expr {[config_value MAX_ROUTING_LAYER] eq $top_layer}] "MAX_ROUTING_LAYER = [config_value MAX_ROUTING_LAYER] (target $top_layer)"

set high_pins {}
set sides {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {$supply ? [[$tech findLayer [dict get $target supply_top_layer]] getRoutingLevel] : $top_level}]
      if {$level > $limit} { lappend high_pins [$bterm getName] }
      if {$supply} continue
      set side ""
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      dict set sides [$bterm getName] $side
    }
  }
}
result [expr {[llength $high_pins] == 0}] "pins within their top layers ([llength [lsort -unique $high_pins]] above)"

# Pin sides: the first pattern that matches a port gives its edge
set misplaced {}
dict for {name side} $sides {
  foreach {pattern wanted} [dict get $target pin_sides] {
    if {[string match $pattern $name]} break
  }
  if {$side ne $wanted} { lappend misplaced "$name ($side)" }
}
result [expr {[llength $misplaced] == 0}] "[dict size $sides] signal pins on their edges ([llength $misplaced] misplaced)"
if {[llength $misplaced]} { puts "      [lrange $misplaced 0 9]" }

# Keep-out at the northeast corner: a placement blockage, no rows, routing
# blockages on M1 to M5 and no cell inside
set keepout [dict get $target keepout]
if {[llength $keepout]} {
  lassign $keepout width height
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {[$die xMax] - round($width * $dbu)}]
  set y0 [expr {[$die yMax] - round($height * $dbu)}]
  proc inside_keepout {box} {
    upvar x0 x0 y0 y0 die die
    return [expr {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < [$die xMax] && [$box yMin] < [$die yMax]}]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set covered 1 }
  }
  result $covered "placement blockage over the ${width} x ${height} um keep-out"
  set rows 0
  foreach row [$block getRows] {
    if {[inside_keepout [$row getBBox]]} { incr rows }
  }
  result [expr {$rows == 0}] "no rows in the keep-out ($rows found)"
  set cells 0
  foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} { incr cells }
  }
  result [expr {$cells == 0}] "no cells in the keep-out ($cells found)"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $layers} { lappend missing $layer }
  }
  result [expr {[llength $missing] == 0}] "routing blockages on M1 to M5 over the keep-out (missing: $missing)"
}

# Macro orientation
foreach {master wanted} [dict get $target macro_orientation] {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    incr count
    if {[$inst getOrient] ne $wanted} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "$count $master placed $wanted ([llength $wrong] otherwise)"
}

# Placement regions
foreach name [dict get $target regions] {
  set group [$block findGroup $name]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    result 0 "placement region $name"
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  result [expr {$outside == 0 && [llength [$group getInsts]] > 0}] \
    "region $name holds [llength [$group getInsts]] cells ($outside outside)"
}

# Scan chains: follow each scan input through SI, lockup latches and buffers
proc chain_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[chain_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set chains [dict get $target chains]
set visited [dict create]
set lengths {}
set bad_clock_changes 0
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clock ""
  set lockup 0
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lassign $sink kind object
        lappend names [expr {$kind in {port} ? $object : [$object getName]}]
      }
      lappend broken "$chain at step $step ([llength $sinks] successors: $names)"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      dict set visited "[$inst getName]/$out_pin" 1
      set net [[$inst findITerm $out_pin] getNet]
      continue
    }
    if {$kind eq "latch"} {
      set lockup 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set root [scan_clock_root [$object findITerm CLK]]
    if {$clock ne "" && $root ne $clock && !$lockup} { incr bad_clock_changes }
    set clock $root
    set lockup 0
    dict set visited [$object getName] 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { lappend broken "$chain ends at '$end'" }
  lappend lengths $length
}
result [expr {[llength $broken] == 0}] "$chains chains from scan_in to scan_out ([join $broken {, }])"
result [expr {$bad_clock_changes == 0}] "a lockup latch at every change of clock ($bad_clock_changes without)"

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { incr scan_flops }
  if {[regexp {^DFF} $master]} { lappend plain_flops [$inst getName] }
}
set own [expr {[llength [dict keys $visited]] - [llength [lsearch -all [dict keys $visited] */scan_out*]]}]
result [expr {$own == $scan_flops}] "every scan flop on a chain ($own of $scan_flops)"
puts "note  chain lengths $lengths"

set synchronisers [scan_excluded_paths $::env(NETLIST) $::env(BLOCK) {sct_sync* sct_reset_sync*}]
set stray {}
foreach name $plain_flops {
  if {![scan_is_excluded $name $synchronisers]} { lappend stray $name }
}
result [expr {[llength $stray] == 0}] "flops outside scan are synchroniser stages only ([llength $plain_flops] plain, [llength $stray] elsewhere)"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures targets missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
