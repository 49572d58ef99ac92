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

# Gate output buffers
# The staging and challenge gates take their enables from the cmd_ and chl_
# ports, and a gate is clocked ahead of its registers by the depth of its
# branch. The tree builder puts a single buffer right below each gate. For
# these two we take it out and let the gate drive the next level, which the
# trim below turns into about 25 ps more for the enable.
foreach name {u_load/u_staging_gate/u_icg u_datapath/u_challenge_gate/u_icg} {
  set output [[$block findInst $name] findITerm GCLK]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set below [[$buffer findITerm Y] getNet]
  utl::info FLW 963 "Removing [$buffer getName] below $name"
  $output disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $output connect $below
}
estimate_parasitics -placement

# Branch trim
# The tree builder balances the 71 gated branches and the free registers
# coarsely: their means spread over about 40 ps at SS. A buffer ahead of each
# early branch brings it up to the latest branch, whose mean is kept as the
# target so that the rounds cannot climb. A branch starts at a gate's clock
# pin, or at a load of the clock port that leads to free registers.
set branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branches [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
  }
}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend branches [list $iterm [[$inst findITerm Y] getNet]]
  }
}
set target ""
for {set round 0} {$round < 4} {incr round} {
  set arrivals [register_arrivals]
  set means [dict create]
  foreach branch $branches {
    lassign $branch start net
    set values {}
    foreach register [branch_registers $net] {
      if {[dict exists $arrivals $register]} {
        lappend values [dict get $arrivals $register]
      }
    }
    if {[llength $values]} {
      dict set means $start [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  dict for {start mean} $means {
    if {$mean > $target - 11.0} continue
    set inst [$start getInst]
    set box [$inst getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/[[$start getMTerm] getName]] \
      -location $location -buffer_name clock_trim -net_name clock_trim
    incr added
  }
  utl::info FLW 961 [format "Branch trim round %d: branch means %.1f to %.1f ps against %.1f, %d buffers added" \
    $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $added]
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
