# After the tree: SRAMs on the register tree, ring clock, port budgets, then
# timing repair
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# The net's driver, as an instance, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Whether a clock net is reached from the clk port through buffers and
# inverters alone, with no clock gate on the way
proc ungated_clk {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq "clk"} { return 1 }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# SRAMs on the register tree
# Each SRAM's clock pin joins the nearest leaf net of the tree that clocks
# ungated flip-flops on clk, so that it is clocked with the registers that
# drive it and take its data.
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || ![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || ![ungated_clk $net]} continue
  lappend leaves [list $inst $net]
}
if {![llength $leaves]} {
  utl::error FLW 955 "No ungated leaf of the clk tree found for the SRAMs"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 956 "SRAM [$inst getName] kept its clock net through the tree"
  }
  set box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer net
    set other [$buffer getBBox]
    set x [expr {([$other xMin] + [$other xMax]) / 2}]
    set y [expr {([$other yMin] + [$other yMax]) / 2}]
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best buffer net
  if {$best_distance > [ord::microns_to_dbu 40.0]} {
    utl::error FLW 968 "No clk leaf within 40 um of SRAM [$inst getName]"
  }
  $pin connect $net
  utl::info FLW 957 [format "SRAM %s clocked from %s, %.1f um away" [$inst getName] [$net getName] \
    [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

source $::env(SCT_BLOCK_DIR)/clock_balance.tcl
source $::env(SCT_BLOCK_DIR)/port_balance.tcl

buffer_tile_clock_pins
buffer_far_sinks
balance_tiles clk clk $::env(SCT_TILE_VIEWS)/sct_tile_ss.lib
balance_tiles ring_clk ring_clk $::env(SCT_TILE_VIEWS)/sct_tile_ss.lib
balance_port_registers clk
balance_port_registers ring_clk

# Ring clock brought to the core clock's arrival
# In shift both clocks come from one tester clock and the paths between the
# two domains keep their hold checks. Buffers at the ring clock's root move
# the ring registers to the core registers' mean arrival, as in the tile.
set pin_box [[$block findBTerm ring_clk] getBBox]
set location [list [ord::dbu_to_microns [$pin_box xCenter]] [expr {[ord::dbu_to_microns [$pin_box yMax]] + 2.0}]]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
for {set count 0} {$count < 16} {incr count} {
  if {$gap < 12.0} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net ring_clk -location $location -buffer_name ring_clk_delay
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
}
utl::info FLW 958 [format "Ring clock: %d delay buffers, %.1f ps below the core clock at SS" $count $gap]

# scan_en against the built tree, as the other inputs
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
estimate_parasitics -placement

foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    utl::info FLW 959 [format "Mean register arrival of %s at %s: %.1f ps" $clock $corner \
      [mean_clock_arrival $clock $corner]]
  }
}
utl::info FLW 966 [format "Before repair: setup %.1f ps (slow), hold %.1f ps (fast)" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
utl::info FLW 967 [format "After repair: setup %.1f ps (slow), hold %.1f ps (fast)" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
