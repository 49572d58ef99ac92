# The top's own flip-flops in chains 8 to 11, stitched by global placement.
# Chains 0 to 7 run through the tiles in ring order and are wired in the RTL.
source $::env(SCT_ROOT)/flow/lib/scan.tcl

scan_stitch_chains {8 9 10 11} scan_in scan_out clk DLLx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  $::env(RESULTS_DIR)/scan_chains.txt

# Chain 7 of a tile starts on clk flip-flops and ends on ring_clk ones, so
# each hop from one tile to the next passes from ring_clk back to clk. The
# RTL puts a lockup latch on ring_clk, open while it is low, on each hop.
# Here each hop is checked to run through one such latch, and the hops are
# listed for the scan shift simulation.
proc scan_tile_lockups {chain report} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sct_tile"} continue
    if {![regexp {^g_tile\\?\[([0-9]+)\\?\]\.tile$} [$inst getName] -> index]} {
      utl::error FLW 910 "Scan lockups: unexpected tile name [$inst getName]."
    }
    dict set tiles $index $inst
  }
  set count [dict size $tiles]
  set ring_clk [$block findNet ring_clk]
  set out [open $report w]
  set latches 0
  for {set t 0} {$t < $count - 1} {incr t} {
    set source [dict get $tiles $t]
    set sink [dict get $tiles [expr {$t + 1}]]
    set sent [[$source findITerm "scan_out\[$chain\]"] getNet]
    set taken [[$sink findITerm "scan_in\[$chain\]"] getNet]
    set latch ""
    if {$sent ne "NULL" && $taken ne "NULL"} {
      foreach iterm [$taken getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match DLL* [[$inst getMaster] getName]]
            && [[$inst findITerm D] getNet] eq $sent} {
          set latch $inst
        }
      }
    }
    if {$latch eq ""} {
      utl::error FLW 911 "Scan lockups: chain $chain from tile $t to tile [expr {$t + 1}] has no lockup latch."
    }
    set clock [[$latch findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ne [$ring_clk getName]} {
      utl::error FLW 914 "Scan lockups: [$latch getName] is not on ring_clk."
    }
    puts $out "chain $chain tile $t -> [$latch getName] (ring_clk) -> tile [expr {$t + 1}]"
    incr latches
  }
  close $out
  if {$latches != $count - 1} {
    utl::error FLW 912 "Scan lockups: $latches latches for $count tiles."
  }
  utl::info FLW 913 "Scan lockups: $latches latches on chain $chain between the tiles."
}

scan_tile_lockups 7 $::env(RESULTS_DIR)/scan_tile_lockups.txt
estimate_parasitics -placement
