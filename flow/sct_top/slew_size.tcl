# Slew mend on the routed top, on extracted wires, by sizing drivers
#
# final-3 has 80 pins over the views' 320 ps of slew at SS besides the
# constant net that tie_spread.tcl mends (up to 0.52 ns). repair_design
# would buffer them, but the nets it makes have no parasitics in the ECO
# session, and eco-6's repair_design sized a long-wire buffer for a wire of
# no length (a BUFx3 driving 109 fF). Sizing keeps every net as it is, so
# the extracted wires stay valid: the driver of each net with a load over
# the limit is replaced by a stronger cell of its own family and threshold
# voltage, the weakest one that brings the net's loads under the limit, or
# else the strongest of the family. Registers, latches, clock gates and
# macros are not sized here; their nets are listed.
#
# Sourced by eco.tcl after the SPEF and the SDC are read. A resized cell
# that no longer fits is moved by the ECO's legaliser, and eco.tcl removes
# the wires of every net on a resized cell, so they are routed again.

# The largest slew (ps) at a pin at one corner, as report_slews gives it
proc slew_size_pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]] {
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  if {$worst eq ""} { utl::error FLW 940 "No slew read for [get_full_name $pin]: '$text'" }
  return $worst
}

# Pins over the slew limit at one corner, from report_check_types
proc slew_size_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -scenes $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Drive strength of an ASAP7 cell name (xp33 = 0.33, x4f = 4), or ""
proc slew_size_drive {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base p number f vt]} {
    return ""
  }
  if {$p eq "p"} { return [expr {double("0.$number")}] }
  return [expr {double($number) + ($f eq "f" ? 0.1 : 0.0)}]
}

# A cell that the flow's DONT_USE_CELLS patterns leave out
proc slew_size_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Stronger cells of a master's family (same base name and threshold
# voltage, same pins), weakest first
proc slew_size_candidates {master} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base p number f vt]} {
    return {}
  }
  set own [slew_size_drive $master]
  set pins [lsort [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {$mterm getName}]]
  set found {}
  foreach cell [get_lib_cells -quiet "*/${base}x*_ASAP7_75t_${vt}"] {
    set name [get_name $cell]
    if {![regexp "^${base}x(p?)\[0-9\]+f?_ASAP7_75t_${vt}\$" $name]} continue
    if {[slew_size_dont_use $name]} continue
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL"} continue
    if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
    set drive [slew_size_drive $name]
    if {$drive > $own} { lappend found [list $drive $name] }
  }
  return [lmap item [lsort -unique -real -index 0 $found] {lindex $item 1}]
}

# A name as a get_pins pattern: brackets taken literally
proc slew_size_pattern {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# The pin or port of a name as the reports print it. Instance names hold
# brackets of their own (g_tile[13].tile), bus pins hold indices
# (chl_data[27]), so the instance is found with its brackets taken
# literally and the pin among its pins by its full name.
proc slew_size_find_pin {name} {
  foreach pattern [list $name [slew_size_pattern $name]] {
    foreach pin [get_pins -quiet $pattern] {
      if {[get_full_name $pin] eq $name} { return $pin }
    }
  }
  set slash [string last "/" $name]
  if {$slash > 0} {
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    foreach pattern [list $inst_name [slew_size_pattern $inst_name]] {
      foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -quiet -of_objects $cell] {
          if {[get_full_name $pin] eq $name} { return $pin }
        }
      }
    }
  }
  foreach port [get_ports -quiet $name] {
    if {[get_full_name $port] eq $name} { return $port }
  }
  utl::error FLW 942 "Slew ECO: pin $name not found"
}

proc size_slow_nets {limit_ps corner} {
  set block [ord::get_db_block]
  set violators [slew_size_violators $corner]
  utl::info FLW 941 "Slew ECO: [llength $violators] pins over $limit_ps ps at $corner"
  set drivers [dict create]
  foreach name $violators {
    set pin [slew_size_find_pin $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      utl::info FLW 943 "Slew ECO: $name on [get_full_name $net], driven by a port, not sized"
      continue
    }
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] [list [get_full_name $net] $cell $net]
  }
  set sized 0
  dict for {inst_name item} $drivers {
    lassign $item net_name cell net
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[regexp {^(S?DF|DLL|DHL|ICG|ASYNC)} $master] || [[$inst getMaster] isBlock]} {
      utl::info FLW 944 "Slew ECO: $net_name driven by $inst_name ($master), not sized"
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set before 0.0
    foreach load $loads {
      set before [expr {max($before, [slew_size_pin_slew $load $corner])}]
    }
    set chosen ""
    set after $before
    foreach candidate [slew_size_candidates $master] {
      replace_cell $cell $candidate
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [slew_size_pin_slew $load $corner])}]
      }
      set chosen $candidate
      set after $worst
      if {$worst <= $limit_ps} break
    }
    if {$chosen eq "" || $after >= $before} {
      replace_cell $cell $master
      utl::info FLW 945 [format "Slew ECO: %s (%s) on %s, %.1f ps, no stronger cell helps" \
        $inst_name $master $net_name $before]
      continue
    }
    incr sized
    utl::info FLW 946 [format "Slew ECO: %s %s -> %s, %s loads from %.1f to %.1f ps" \
      $inst_name $master $chosen $net_name $before $after]
  }
  set left [llength [slew_size_violators $corner]]
  utl::info FLW 947 "Slew ECO: $sized drivers sized; $left pins over the limit at $corner remain"
}
