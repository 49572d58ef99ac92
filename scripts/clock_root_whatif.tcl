# What if the top's register tree were clocked later? (a diagnosis, not a check)
#
# Run inside the top's ORFS setup (make top-clock-whatif, mk/top_backend.mk)
# with PROBE_DB, PROBE_SPEF (read for each corner), PROBE_SDC and
# WHATIF_STEPS. It counts the sinks below the two halves of the top's clock
# root (clkbuf_0_clk, which feeds the tiles, and clkbuf_0_clk_regs), then
# puts WHATIF_STEPS BUFx8 delay buffers ahead of every load of the register
# tree's root net, in this session only: the buffers get no wire and no
# legal place, and the SDC is read after them, so that its port budgets
# follow the moved registers. It prints the balance step's DR-11 gap
# (flow/sct_top/clock_balance.tcl) and the worst slack by path class,
# setup at SS and hold at FF and SS. No OCV derate is set, so its slacks
# are not sign-off's; compare runs of this script with each other.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PROBE_SPEF) }
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sinks below a clock buffer, through buffers, inverters and clock gates,
# counted by the first level of their instance name (tiles as "tile")
proc fanout_sinks {inst} {
  set seen [dict create]
  set stack [list $inst]
  set sinks [dict create]
  while {[llength $stack]} {
    set cur [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach o [$cur getITerms] {
      if {![$o isOutputSignal] || [$o getNet] eq "NULL"} continue
      foreach t [[$o getNet] getITerms] {
        if {[$t isOutputSignal]} continue
        set i [$t getInst]
        set m [[$i getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $m]} {
          if {![dict exists $seen [$i getName]]} { dict set seen [$i getName] 1; lappend stack $i }
        } elseif {$m eq "sct_tile"} {
          dict incr sinks tile
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $m]} {
          dict incr sinks [lindex [split [$i getName] /] 0]
        } else {
          dict incr sinks $m
        }
      }
    }
  }
  return $sinks
}
foreach name {clkbuf_0_clk clkbuf_0_clk_regs} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 1611 "No clock root buffer $name" }
  puts "SINKS $name [fanout_sinks $inst]"
}

set root [$block findInst clkbuf_0_clk_regs]
set box [$root getBBox]
for {set i 0} {$i < $::env(WHATIF_STEPS)} {incr i} {
  set net [[$root findITerm A] getNet]
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} { lappend loads [get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]"] }
  }
  puts "STEP $i: a BUFx8 ahead of the [llength $loads] loads of [$net getName]"
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
    -buffer_name whatif_delay -net_name whatif_delay_net
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
proc net_driver {net} {
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }
  return ""
}
source $::env(SCT_BLOCK_DIR)/clock_balance.tcl
set lib $::env(SCT_TILE_VIEWS)/sct_tile_ss.lib
set flops [tile_flop_arrival clk clk $lib]
set top [mean_clock_arrival clk slow]
puts [format "GAP steps %d: tiles' flip-flops %.1f ps, top registers %.1f ps, gap %.1f ps" \
  $::env(WHATIF_STEPS) $flops $top [expr {$flops - $top}]]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "none" }
  set p [lindex $paths 0]
  return [format "%.1f (%s -> %s)" [get_property $p slack] [get_full_name [get_property $p startpoint]] \
    [get_full_name [get_property $p endpoint]]]
}
set tiles [get_cells -filter "ref_name == sct_tile" *]
set tile_in [get_pins -of $tiles -filter "direction == input"]
set tile_out [get_pins -of $tiles -filter "direction == output"]
foreach {label selection} [list all {} "top to tile" [list -to $tile_in] "tile to top" [list -from $tile_out] \
                              "from ports" [list -from [all_inputs]] "to ports" [list -to [all_outputs]]] {
  puts "SLACK $label: setup SS [worst -path_delay max -scenes slow {*}$selection]"
  puts "SLACK $label: hold FF [worst -path_delay min -scenes fast {*}$selection]"
  puts "SLACK $label: hold SS [worst -path_delay min -scenes slow {*}$selection]"
}
exit
