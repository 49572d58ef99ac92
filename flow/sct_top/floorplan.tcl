# Top floorplan: 16 tiles in a grid of 5 x 4 slots around a spine, the SRAM
# buffer at the west, the keep-out in the northeast corner
source $::env(SCT_ROOT)/flow/lib/pins.tcl
source $::env(SCT_ROOT)/flow/lib/regions.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

# Slots
# A slot is a tile plus half a channel on each side. The south band holds the
# port registers of the challenge, round sums and ring, and the spine between
# rows 1 and 2 holds the challenge root, the adder tree, the load distribution
# and the sequencer.
set tile_master [$db findMaster sct_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set band 10.0
set spine 25.0
set columns 5

set pitch [expr {$die_width / $columns}]
set channel [expr {$pitch - $tile_width}]
if {$channel > 12.0 || $channel < 4.0} {
  utl::error FLW 960 [format "Channel of %.2f um between tiles; the die width needs adjusting" $channel]
}

set row_y(0) [expr {$band + $channel / 2}]
set row_y(1) [expr {$row_y(0) + $tile_height + $channel}]
set spine_y0 [expr {$row_y(1) + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
set row_y(2) $spine_y1
set row_y(3) [expr {$row_y(2) + $tile_height + $channel}]
set top_edge [expr {$row_y(3) + $tile_height + $channel / 2}]
if {abs($top_edge - $die_height) > 0.5} {
  utl::error FLW 961 [format "The rows end at %.2f um in a die %.2f um high" $top_edge $die_height]
}
proc column_x {column channel pitch} {
  return [expr {$channel / 2 + $column * $pitch}]
}

# Tiles
# The ring leaves the top node in the northeast, runs west along row 2 and
# east along row 3, then east to west along row 1 and back east along row 0,
# where ring_out and the tile-threaded scan chains leave on the south edge.
# Neighbours in ring order are also the pairs of the adder tree's first
# level. The lower rows face the spine in R0 and the upper rows in MX, so
# every tile has its pins on the spine side.
set slots {
  {2 3} {2 2} {2 1} {2 0}
  {3 0} {3 1} {3 2} {3 3}
  {1 4} {1 3} {1 2} {1 1}
  {0 1} {0 2} {0 3} {0 4}
}
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sct_tile"} continue
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 962 "Tile [$inst getName] has no index in its name"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != [llength $slots]} {
  utl::error FLW 963 "[dict size $tiles] tiles found for [llength $slots] slots"
}
dict for {index inst} $tiles {
  lassign [lindex $slots $index] row column
  place_macro -macro_name [$inst getName] -location [list [column_x $column $channel $pitch] $row_y($row)] \
    -orientation [expr {$row < 2 ? "R0" : "MX"}]
}

# SRAM buffer
# The four slices stand in one column at the west of the lower rows. Their
# pins are on one edge, so MY turns them east to the buffer controller, and
# the link registers keep the strip along the west edge beside the ports.
set link_strip 20.0
set sram_gap 3.0
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
  dict set slices $index $inst
}
set sram_height [um [[[dict get $slices 0] getMaster] getHeight]]
set sram_x [expr {[um [$core xMin]] + $link_strip}]
set sram_y [expr {[um [$core yMin]] + 2.0}]
foreach index [lsort -integer [dict keys $slices]] {
  set y [expr {$sram_y + $index * ($sram_height + $sram_gap)}]
  place_macro -macro_name [[dict get $slices $index] getName] -location [list $sram_x $y] -orientation MY
}
set sram_top [expr {$sram_y + [dict size $slices] * ($sram_height + $sram_gap) - $sram_gap}]
if {$sram_top > $spine_y0} {
  utl::error FLW 964 [format "The SRAM column reaches %.1f um, above the spine at %.1f um" $sram_top $spine_y0]
}

# Keep-out
# 40 x 40 um in the northeast corner for the thermal sensor and process
# monitor: no cells, no rows, and no routing on M1 to M5.
set keepout_x0 [expr {$die_width - 40.0}]
set keepout_y0 [expr {$die_height - 40.0}]
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [$die xMax] [$die yMax]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x0] [dbu $keepout_y0] [$die xMax] [$die yMax]
}

# Rows that reach into the keep-out are cut back to its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keepout_y0] || [$box xMax] <= [dbu $keepout_x0]} continue
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([dbu $keepout_x0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# Pins
# The link streams leave on the west edge beside the link registers, below
# the spine. Everything else is on the south edge, centred on the trunk in
# the channel between lower columns 2 and 3.
set link_pins [concat \
  [ports_in_order lki_valid] [ports_in_order lki_ready] [ports_in_order lki_last] [ports_in_order lki_data*] \
  [ports_in_order lko_valid] [ports_in_order lko_ready] [ports_in_order lko_last] [ports_in_order lko_data*]]
place_edge_pins west M4 $link_pins [expr {[um [$core yMin]] + 2.0}] [expr {$spine_y0 - 2.0}]

set south_pins [concat \
  [ports_in_order scan_en] [ports_in_order scan_in*] \
  [ports_in_order rst_n] [ports_in_order clk] \
  [ports_in_order chl_valid] [ports_in_order chl_tag*] [ports_in_order chl_data*] \
  [ports_in_order rsum_valid] [ports_in_order rsum_tag*] [ports_in_order rsum_round*] \
  [ports_in_order rsum_e0*] [ports_in_order rsum_e2*] \
  [ports_in_order ring_rst_n] [ports_in_order ring_clk] [ports_in_order ring_in_*] [ports_in_order ring_out_*] \
  [ports_in_order scan_out*]]
if {[llength $link_pins] + [llength $south_pins] != [llength [$block getBTerms]]} {
  utl::error FLW 965 "Ports missing from the pin order"
}
set trunk_x [expr {[column_x 3 $channel $pitch] - $channel / 2}]
place_edge_pins south M5 $south_pins [expr {$trunk_x - 60.0}] [expr {$trunk_x + 60.0}]

# Regions
# The port registers of the south edge are the cells wired straight to its
# data ports. The spine, the west slots and the status corner take their
# modules.
set south_band {}
foreach name [concat [ports_in_order chl_*] [ports_in_order rsum_*] [ports_in_order ring_in_*] [ports_in_order ring_out_*]] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { lappend south_band $inst }
  }
}
set south_band [lsort -unique $south_band]

proc without {insts excluded} {
  set kept {}
  foreach inst $insts {
    if {$inst ni $excluded} { lappend kept $inst }
  }
  return $kept
}

set spine_cells [without [instances_under {sequencer/ challenge/ tree/ loader/ merge/}] $south_band]
set link_cells [without [instances_under {link_in/ link_out/}] $south_band]
set west_cells [without [instances_under {buffer/ job_slots/}] $south_band]
set status_cells [without [instances_under {ring_node/}] $south_band]

set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
# The band runs the full width. The global placer counts every fixed cell of
# the die against each region's area (GPL-0305 on a 140 um band), and the
# port registers stay by their pins anyway.
create_group_region south_band INCLUSIVE [list $core_x0 [um [$core yMin]] $core_x1 $band] $south_band
create_group_region spine INCLUSIVE [list $core_x0 $spine_y0 $core_x1 $spine_y1] $spine_cells
# The global placer takes a region as its bounding box and does not see the
# SRAMs inside it as obstacles (3,144 cells over the four slices in the first
# top placement). So the link registers get the strip west of the SRAM
# column, the buffer controller and job slots the slot east of it, and no
# region covers the column.
set sram_width [um [[[dict get $slices 0] getMaster] getWidth]]
create_group_region link INCLUSIVE \
  [list $core_x0 [um [$core yMin]] [expr {$sram_x - 2.0}] $spine_y0] $link_cells
create_group_region west INCLUSIVE \
  [list [expr {$sram_x + $sram_width + 2.0}] [um [$core yMin]] [column_x 1 $channel $pitch] $spine_y0] $west_cells
create_group_region status INCLUSIVE \
  [list [expr {[column_x 4 $channel $pitch] - $channel / 2}] $spine_y1 $core_x1 $keepout_y0] $status_cells
