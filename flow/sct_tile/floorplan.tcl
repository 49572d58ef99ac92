# Tile floorplan: pins on the north edge, register file in the middle with a
# multiplier on each side, control and accumulators along the pin edge
source $::env(SCT_ROOT)/flow/lib/pins.tcl
source $::env(SCT_ROOT)/flow/lib/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Pins
# West to east: multiplier 0's partial sum, commands and the first half of the
# load word, the clock and challenge in the middle, the second half of the
# load word, multiplier 1's partial sum, then the ring and scan ports.
set ld_data [ports_in_order ld_data*]
set pins [concat \
  [ports_in_order ps_e0*] \
  [ports_in_order cmd_*] \
  [ports_in_order ld_valid] [ports_in_order ld_table] [ports_in_order ld_slot*] [ports_in_order ld_lanes*] \
  [lrange $ld_data 0 123] \
  [ports_in_order rst_n] [ports_in_order clk] [ports_in_order chl_*] \
  [lrange $ld_data 124 end] \
  [ports_in_order ps_e2*] \
  [ports_in_order ring_id*] [ports_in_order ring_rst_n] [ports_in_order ring_clk] \
  [ports_in_order ring_in_*] [ports_in_order ring_out_*] \
  [ports_in_order scan_en] [ports_in_order scan_in*] [ports_in_order scan_out*]]
if {[llength $pins] != [llength [$block getBTerms]]} {
  utl::error FLW 940 "[llength $pins] of [llength [$block getBTerms]] ports are in the pin order"
}
place_edge_pins north M5 $pins

# Groups
set register_file [instances_under {u_regfile/}]
set multiplier_west [instances_under {u_datapath/u_mul0/}]
set multiplier_east [instances_under {u_datapath/u_mul1/}]
set pin_edge [instances_under {
  u_control/ u_load/ u_ring/ u_status_crossing/
  u_datapath/u_sum0/ u_datapath/u_sum1/ u_datapath/sum_ u_datapath/ps_e u_datapath/challenge
}]

# Region sizes
# Each region holds its group at a set density, and the pin-edge band runs
# the full width. The register file's read multiplexers are the densest
# wiring of the tile, so it gets the lowest density.
proc rows_for {height row_height} {
  return [expr {ceil($height / $row_height) * $row_height}]
}

set band_height [rows_for [expr {[cell_area_um2 $pin_edge] / ($core_width * 0.55)}] $row_height]
set band_y0 [expr {$core_y1 - $band_height}]
set middle_height [expr {$band_y0 - $core_y0}]

set west_width [expr {[cell_area_um2 $multiplier_west] / ($middle_height * 0.65)}]
set east_width [expr {[cell_area_um2 $multiplier_east] / ($middle_height * 0.65)}]
set file_width [expr {[cell_area_um2 $register_file] / ($middle_height * 0.62)}]

# The operand registers and differences fill the two gaps between the register
# file and the multipliers.
set gap [expr {($core_width - $west_width - $east_width - $file_width) / 2}]
if {$gap < 2.0} {
  utl::error FLW 941 [format "The regions leave %.1f um between the register file and the multipliers" $gap]
}
set file_x0 [expr {$core_x0 + $west_width + $gap}]
set file_x1 [expr {$file_x0 + $file_width}]

create_group_region register_file INCLUSIVE [list $file_x0 $core_y0 $file_x1 $band_y0] $register_file
create_group_region multiplier_west INCLUSIVE \
  [list $core_x0 $core_y0 [expr {$core_x0 + $west_width}] $band_y0] $multiplier_west
create_group_region multiplier_east INCLUSIVE \
  [list [expr {$core_x1 - $east_width}] $core_y0 $core_x1 $band_y0] $multiplier_east
create_group_region pin_edge INCLUSIVE [list $core_x0 $band_y0 $core_x1 $core_y1] $pin_edge
