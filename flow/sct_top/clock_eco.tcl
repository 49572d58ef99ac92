# Clock mend on the routed top, on extracted wires
#
# A register or latch whose clock pin's slew is over the specification's
# 60 ps at TT gets a buffer of its own beside it. final-3 had two such
# pins, both on ring_clk nets that a repair buffer drives over a long wire
# (scan_lockup_tile[11], 90.4 ps at TT, and resets/tile_ring_rst_n[6],
# 63.6 ps). The tree stage can't see them, since its parasitics are
# estimates.
#
# eco-6 also gave the challenge's port registers in the south band (124 ps
# after the mean of clk's registers at SS on final-3, against 50) a branch
# of three buffers tapped three stages up the tree. Its two 90 um segments
# took 96 and 67 ps of wire at FF, and the registers came out later than
# before (616 ps at FF against the reference's 412), so the branch was
# taken out; see the run records.
#
# Sourced by eco.tcl after the SPEF and the SDC are read and
# global_route -start_incremental has run. New cells are legalised and
# routed with the ECO's other cells.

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

proc buffer_slow_clock_pins {limit_ps corner} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set slow {}
  foreach inst [$block getInsts] {
    if {![regexp {^(S?DF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} continue
    set slew [clock_eco_slew $pin $corner]
    if {$slew > $limit_ps} { lappend slow [list $inst $slew] }
  }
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
