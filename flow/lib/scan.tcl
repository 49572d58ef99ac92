# Scan insertion on the database: flop swap, and chains stitched by placement

# Instance paths of the modules that must stay out of the chains. The
# database is flat, so the module of each instance is read from the
# hierarchical netlist that synthesis wrote.
proc scan_excluded_paths {netlist top module_patterns} {
  set file [open $netlist r]
  set text [read $file]
  close $file

  set children [dict create]
  set module ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
      set module [string trimleft $name "\\"]
      dict set children $module {}
      continue
    }
    if {$module eq ""} continue
    if {[regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type name]} {
      if {$type in {module input output inout wire reg assign}} continue
      dict lappend children $module [list [string trimleft $type "\\"] [string trimleft $name "\\"]]
    }
  }

  set excluded {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      if {![dict exists $children $type]} continue
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      set matched 0
      foreach pattern $module_patterns {
        if {[string match $pattern $type]} { set matched 1 }
      }
      if {$matched} {
        lappend excluded $child_path
      } else {
        lappend pending [list $type $child_path]
      }
    }
  }
  return $excluded
}

proc scan_plain_name {name} {
  return [string map {"\\" ""} $name]
}

proc scan_is_excluded {name excluded} {
  set name [scan_plain_name $name]
  foreach path $excluded {
    if {[string first "$path/" $name] == 0} { return 1 }
  }
  return 0
}

# Replace every plain flip-flop outside the excluded paths by its scan twin,
# with SE on the scan enable port. SI is left open until the chains are stitched.
proc scan_swap_flops {enable_port excluded} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} continue
    if {[scan_is_excluded [$inst getName] $excluded]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "No scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 902 "Scan swap: $swapped flip-flops replaced, $kept left in synchronisers."
}

# Clock source of a register: the input port reached through clock gates,
# buffers and inverters
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over horizontal bands, so that neighbours in the chain
# are neighbours on the die
proc scan_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The port's net, created if the port has none yet
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 903 "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Where the flow has already buffered a port, the chain uses the buffer
proc scan_port_buffer {net side} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$side eq "input" && [$iterm isInputSignal]} { return $inst }
    if {$side eq "output" && [$iterm isOutputSignal]} { return $inst }
  }
  return ""
}

# Remove cells left driving nothing, such as the ties that held an output low
proc scan_remove_dangling {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} { lappend pending $input_net }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the scan flops into the chains of the given numbers by placement.
# Registers on the second clock are kept together at the end of the last
# chain, behind a lockup latch.
proc scan_stitch_chains {chain_ids in_prefix out_prefix main_clock lockup_master buffer_master report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set main {}
  set other {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[scan_clock_root [$inst findITerm CLK]] eq $main_clock} {
      lappend main $inst
    } else {
      lappend other $inst
    }
  }
  set main [scan_serpentine $main $band]
  set other [scan_serpentine $other $band]

  set chains [llength $chain_ids]
  set total [expr {[llength $main] + [llength $other]}]
  set length [expr {($total + $chains - 1) / $chains}]
  set members {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {$chain == $chains - 1}]
    set take [expr {$last ? [llength $main] - $start : $length}]
    lappend members [concat [lrange $main $start [expr {$start + $take - 1}]] [expr {$last ? $other : {}}]]
    incr start $take
  }

  set out [open $report w]
  set latches 0
  for {set index 0} {$index < $chains} {incr index} {
    set chain [lindex $chain_ids $index]
    set previous [scan_port_net $block "${in_prefix}\[$chain\]"]
    set buffer [scan_port_buffer $previous input]
    if {$buffer ne ""} { set previous [[$buffer findITerm Y] getNet] }
    set previous_inst ""
    set previous_clock ""
    set names {}
    foreach inst [lindex $members $index] {
      set clock [scan_clock_root [$inst findITerm CLK]]
      if {$previous_inst ne "" && $clock ne $previous_clock} {
        # The latch is transparent while the launching clock is low, so the
        # next domain sees the data half a cycle late and keeps its hold margin.
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$chain\_$latches"]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "scan_lockup_$chain\_$latches\_q"]
        [$latch findITerm Q] connect $previous
        lassign [scan_center $previous_inst] x0 y0
        lassign [scan_center $inst] x1 y1
        $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $latch setPlacementStatus PLACED
        lappend names "[$latch getName] (lockup)"
        incr latches
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
      set previous_clock $clock
      lappend names "[$inst getName] ($clock)"
    }

    # The last register drives functional logic too, so a buffer beside it
    # takes the long wire to the scan output off its net.
    set isolation [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
    [$isolation findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_$chain\_chain"]
    [$isolation findITerm Y] connect $previous
    $isolation setLocation {*}[scan_center $previous_inst]
    $isolation setPlacementStatus PLACED

    set bterm [$block findBTerm "${out_prefix}\[$chain\]"]
    set port_net [$bterm getNet]
    set buffer [expr {$port_net eq "NULL" ? "" : [scan_port_buffer $port_net output]}]
    if {$buffer ne ""} {
      set input [$buffer findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set old_net $port_net
      $bterm disconnect
      $bterm connect $previous
    }
    if {$old_net ne "NULL"} { scan_remove_dangling $old_net }

    puts $out "chain $chain length [llength [lindex $members $index]] ${in_prefix}\[$chain\] -> ${out_prefix}\[$chain\]"
    foreach name $names { puts $out "  $name" }
  }
  close $out
  utl::info FLW 904 "Scan stitch: $total flip-flops in $chains chains, $latches lockup latches."
}
