# After the tree: branch trim, ring clock, port budgets, then timing repair
set ::clock_tree_built 1
read_sdc $::env(SCT_FLOW_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# Registers below a clock net, through the tree's buffers and inverters
proc branch_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[branch_registers [$output getNet]]
        }
      }
    } else {
      lappend registers [string map {\\ {}} [$inst getName]]
    }
  }
  return $registers
}

# Mean arrival of clk at SS (ps) for each register, by instance name
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [string map {\\ {}} [get_name [get_cells -of_objects $pin]]]
    dict set arrivals $name [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

# Branch trim
# The tree builder balances the 71 gated branches coarsely: their means spread
# from 250 to 286 ps at SS, with the free registers at 293. A buffer ahead of
# the clock pin of each early gate brings its branch up to the late ones.
# This also clocks those gates later, which their enables need, because the
# enable paths start at the ports.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
for {set round 0} {$round < 4} {incr round} {
  set arrivals [register_arrivals]
  set means [dict create]
  foreach gate $gates {
    set values {}
    foreach register [branch_registers [[$gate findITerm GCLK] getNet]] {
      if {[dict exists $arrivals $register]} {
        lappend values [dict get $arrivals $register]
      }
    }
    if {[llength $values]} {
      dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - 4.0}]
  set added 0
  dict for {gate mean} $means {
    if {$mean > $target - 10.0} continue
    set box [$gate getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
      -location $location -buffer_name clock_trim -net_name clock_trim
    incr added
  }
  utl::info FLW 961 [format "Branch trim round %d: branch means %.1f to %.1f ps, %d buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $added]
  if {$added == 0} break
  estimate_parasitics -placement
}

# Ring clock brought to the core clock's arrival
# In shift both clocks come from one tester clock, and the functional paths
# between the two domains keep their hold checks there. The ring tree is far
# shorter than the core tree (73 against 292 ps at SS), so buffers at its
# root move the ring registers to the core registers' mean arrival.
set pin_box [[$block findBTerm ring_clk] getBBox]
set location [list [ord::dbu_to_microns [$pin_box xCenter]] [expr {[ord::dbu_to_microns [$pin_box yMin]] - 2.0}]]
for {set count 0} {$count < 16} {incr count} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
  if {$gap < 12.0} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net ring_clk -location $location -buffer_name ring_clk_delay
  estimate_parasitics -placement
}
utl::info FLW 962 [format "Ring clock: %d delay buffers, %.1f ps below the core clock at SS" $count $gap]

# The flow SDC gives scan_en a 0 ps input delay against the ideal clock. Once
# the tree is built that would ask for the full insertion delay as hold on
# every SE pin, so scan_en is moved to the mean register arrival, as the
# other inputs are.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
