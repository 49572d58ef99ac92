# Timing at placement: setup at the slow corner, hold at the fast one
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}

set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]
set block [ord::get_db_block]

set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

line [format "setup_wns_ps %.1f" $setup_wns]
line [format "setup_tns_ps %.1f" $setup_tns]
line [format "hold_wns_ps %.1f" $hold_wns]
line [format "hold_tns_ps %.1f" $hold_tns]
line [format "logic_cells %d" $cells]
line [format "logic_area_um2 %.1f" $area]
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 \
  > $::env(REPORTS_DIR)/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/place_electrical.rpt
check_setup -verbose > $::env(REPORTS_DIR)/place_check_setup.rpt
