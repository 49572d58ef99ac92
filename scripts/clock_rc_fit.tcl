# Clock sink arrivals of the top at SS: extracted wires against placement
# estimates under several clock wire settings (a diagnosis, not a check)
#
# Reads PROBE_DB with PROBE_SPEF (the same database's extraction) and the
# functional SDC after the tree, and takes the late arrival at SS of every
# tile clock pin on clk and every top flip-flop's CLK pin. Then, for each
# entry of RC_SETTINGS, it sets the clock wires' parasitics (layer:NAME for
# set_wire_rc -clock -layer NAME, rc:R:C for -resistance R -capacitance C
# in the platform's units), estimates placement parasitics for every net
# and prints, for the tile pins and for the top's flip-flops apart, the
# mean and the root mean square of the extracted arrival minus the
# estimated one. The tree's balance step (clock_balance.tcl) reads these
# estimates; DR-11 is the difference between the two groups' means.
#
# A sink with no arrival in either reading stops the script.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

proc sta_pin {iterm} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
set pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sct_tile"} {
    lappend pins [list tile [sta_pin [$inst findITerm clk]]]
  } elseif {[regexp {^S?DF} $master]} {
    set ck [$inst findITerm CLK]
    if {$ck ne "NULL" && [$ck getNet] ne "NULL"} { lappend pins [list register [sta_pin $ck]] }
  }
}
set counts [dict create tile 0 register 0]
foreach p $pins { dict incr counts [lindex $p 0] }
if {[dict get $counts tile] != 16} { utl::error FLW 1701 "rc fit: [dict get $counts tile] tile clock pins, not 16" }
if {[dict get $counts register] == 0} { utl::error FLW 1702 "rc fit: no top flip-flop found" }

proc arrivals {what} {
  set out {}
  foreach p $::pins {
    set pin [lindex $p 1]
    set a [get_property $pin arrival_max_rise]
    if {![string is double -strict $a]} {
      utl::error FLW 1703 "rc fit: no arrival at [get_full_name $pin] ($what)"
    }
    lappend out $a
  }
  return $out
}

foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PROBE_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
set extracted [arrivals extracted]
utl::info FLW 1704 "rc fit: [dict get $counts tile] tile clock pins and [dict get $counts register] flip-flops read on $::env(PROBE_SPEF)"

if {![llength $::env(RC_SETTINGS)]} { utl::error FLW 1705 "rc fit: RC_SETTINGS is empty" }
foreach setting $::env(RC_SETTINGS) {
  set fields [split $setting :]
  switch -- [lindex $fields 0] {
    layer { set_wire_rc -clock -layer [lindex $fields 1] }
    rc { set_wire_rc -clock -resistance [lindex $fields 1] -capacitance [lindex $fields 2] }
    default { utl::error FLW 1706 "rc fit: setting '$setting' is neither layer:NAME nor rc:R:C" }
  }
  estimate_parasitics -placement
  set estimated [arrivals $setting]
  set sum [dict create tile 0.0 register 0.0]
  set square [dict create tile 0.0 register 0.0]
  foreach p $pins e $extracted x $estimated {
    set kind [lindex $p 0]
    set d [expr {$e - $x}]
    dict set sum $kind [expr {[dict get $sum $kind] + $d}]
    dict set square $kind [expr {[dict get $square $kind] + $d * $d}]
  }
  set means {}
  foreach kind {tile register} {
    set n [dict get $counts $kind]
    lappend means [expr {[dict get $sum $kind] / $n}]
    lappend means [expr {sqrt([dict get $square $kind] / $n)}]
  }
  lassign $means tile_mean tile_rms reg_mean reg_rms
  utl::info FLW 1707 [format "rc fit %-18s extracted minus estimate at SS: tile pins mean %6.1f rms %6.1f ps, flip-flops mean %6.1f rms %6.1f ps, tiles against flip-flops %+.1f ps" \
    $setting $tile_mean $tile_rms $reg_mean $reg_rms [expr {$tile_mean - $reg_mean}]]
}
exit
