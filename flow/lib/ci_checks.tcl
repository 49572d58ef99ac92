# Landing checks on a placed block in one mode: every endpoint constrained,
# macros legal and every supply pin connected
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register of the shift mode untimed. The check moves the
# shift mode's case value from scan_en to the SE pins of the scan flops, so
# the clock gates stay free and the gated registers get their clocks.
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0 [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

set failures 0
proc fail {text} {
  global failures
  puts "CHECK FAIL: $text"
  incr failures
}

# Constraints
if {![check_setup -verbose]} {
  fail "check_setup reports unconstrained or unclocked paths in [file tail $::env(CHECK_SDC)]"
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr unconnected }
  }
}
if {$unconnected} { fail "$unconnected supply pins are not on a supply net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "CHECK FAIL: $failures problems in [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "CHECK PASS: [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
