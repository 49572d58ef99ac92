# Clock mend on the routed top, on extracted wires
#
# A register, latch or clock gate whose clock pin's slew is over the
# specification's 60 ps at TT gets a buffer of its own beside it. Such
# pins hang from clock nets that a repair buffer drives over a long wire;
# the tree stage can't see them, since its parasitics are estimates. The
# first repair round (eco.tcl) buffers the pins over the limit on its
# extracted wires, and the last round (eco13.tcl) those that the rounds
# between them left over its own limit.
#
# Sourced by eco.tcl (slow_clock_pins before its decision whether there is
# anything to repair, buffer_slow_clock_pins after
# global_route -start_incremental) and by eco13.tcl (slow_clock_pins and
# clock_eco_slew), with the SPEF and the SDC read. New cells are legalised
# and routed with the round's other cells.

# The pin's largest slew (ps) at one corner, as report_slews gives it
proc clock_eco_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]] {
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  if {$worst eq ""} { utl::error FLW 959 "No slew read for [get_full_name $pin]: '$text'" }
  return $worst
}

# The registers, latches and clock gates whose clock pin reads more than
# limit_ps of slew at the corner, as a list of {odb_instance slew_ps}
proc slow_clock_pins {limit_ps corner} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set slow {}
  foreach inst [$block getInsts] {
    if {![regexp {^(S?DF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      utl::error FLW 1560 "Clock pin [$inst getName]/CLK is in the database but not in the timer"
    }
    set slew [clock_eco_slew $pin $corner]
    if {$slew > $limit_ps} { lappend slow [list $inst $slew] }
  }
  return $slow
}

proc buffer_slow_clock_pins {limit_ps corner} {
  set slow [slow_clock_pins $limit_ps $corner]
  if {[llength $slow] > 32} {
    utl::error FLW 960 "[llength $slow] clock pins over $limit_ps ps of slew: the tree itself needs mending"
  }
  foreach item $slow {
    lassign $item inst slew
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
      -location $location -buffer_name clk_slew -net_name clk_slew_net
    utl::info FLW 961 [format "Clock pin %s/CLK: %.1f ps of slew at $corner; buffer of its own" [$inst getName] $slew]
  }
  utl::info FLW 962 "Clock ECO: [llength $slow] clock pins over $limit_ps ps of slew buffered"
}
