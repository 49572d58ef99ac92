# Clock arrivals of the top, stage by stage, on one database (a diagnosis, not a check)
#
# Run inside the top's ORFS setup (make top-clock-probe, mk/top_backend.mk),
# which sets the platform, the Liberty of the SS, TT and FF corners with the
# tile views, and these variables:
#   PROBE_DB     the top's database
#   PROBE_SPEF   its extracted SPEF, read for each corner, or "none" for
#                placement estimates (estimate_parasitics -placement, with
#                the clock wire setting of flow/sct_top/setup.tcl)
#   PROBE_PINS   instance pins to trace back to the clock port, such as
#                "g_tile[10].tile/clk clkbuf_0_clk_regs/A" (the database
#                keeps the netlist's escapes before brackets; a name is
#                looked up as given and then with them)
# It prints:
#   BALANCE lines: the clock tree step's own DR-11 figures
#     (flow/sct_top/clock_balance.tcl): the mean arrival at the tiles'
#     clock pins, the view's insertion, and the mean of the top's
#     registers, at SS, for clk and ring_clk
#   PIN lines: the arrival at each tile's clock pin at SS
#   STAGE lines: for each pin of PROBE_PINS, every buffer back to the
#     port, with the arrival at its output and at the input that its net
#     feeds on the way (the difference is that net's wire delay)
# Arrivals are rising, at SS, in ps, from the functional flow SDC with the
# tree built.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
source $::env(LAYER_PARASITICS_FILE)
if {$::env(PROBE_SPEF) eq "none"} {
  estimate_parasitics -placement
} else {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PROBE_SPEF) }
}
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
proc net_driver {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }
  return ""
}
source $::env(SCT_BLOCK_DIR)/clock_balance.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} { utl::error FLW 1601 "No $clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}
proc sta_pin {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }

set lib $::env(SCT_TILE_VIEWS)/sct_tile_ss.lib
foreach clock {clk ring_clk} {
  set insertion [view_insertion $lib $clock]
  set flops [tile_flop_arrival $clock $clock $lib]
  set top [mean_clock_arrival $clock slow]
  puts [format "BALANCE %s: tile clock pins %.1f, view insertion %.1f, tiles' flip-flops %.1f, top registers %.1f, gap %.1f" \
    $clock [expr {$flops - $insertion}] $insertion $flops $top [expr {$flops - $top}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sct_tile"} continue
    puts [format "PIN %s %s %.1f" $clock [$inst getName] [arrival [sta_pin [$inst findITerm $clock]] $clock]]
  }
}

foreach name $::env(PROBE_PINS) {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { utl::error FLW 1602 "No instance $inst_name for $name" }
  set cur [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$cur eq "NULL"} { utl::error FLW 1603 "No pin $name" }
  puts "STAGE $name"
  for {set k 0} {$k < 64} {incr k} {
    set net [$cur getNet]
    set load [sta_pin $cur]
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} {
      puts [format "STAGE   port net %s -> %s %.1f" [$net getName] [get_full_name $load] [arrival $load clk]]
      break
    }
    set d [$driver getInst]
    set box [$d getBBox]
    puts [format "STAGE   %-34s %-22s at (%6.1f, %6.1f) out %6.1f -> %s %.1f (wire %.1f)" [$d getName] \
      [[$d getMaster] getName] [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
      [arrival [sta_pin $driver] clk] [get_full_name $load] [arrival $load clk] \
      [expr {[arrival $load clk] - [arrival [sta_pin $driver] clk]}]]
    set cur [$d findITerm A]
    if {$cur eq "NULL"} { utl::error FLW 1604 "[$d getName] has no input A" }
  }
}
exit
