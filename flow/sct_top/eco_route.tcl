# Detailed route of an ECO round, again after DRT-1231
#
# On a routed top, an ECO round's detailed route can stop with DRT-1231
# (a pin without an access point) on a pin whose net the round did not
# touch: run1's seventh round stopped so on tree/level_e0[55]$_DFF_P_/SE
# in its second optimisation pass. The router writes nothing to the
# database before it ends, so the round's nets are still unrouted then.
# eco_detailed_route runs detailed_route with the given arguments and,
# when it stops with DRT-1231, takes the pin named in the router's
# message, removes its net's wire, gives the net guides from that wire
# (the calling script's wire_guides and make_guides), and runs it again,
# up to ECO_ROUTE_RETRIES times (default 4). Any other error, or a pin it
# cannot find, stops the round as before.
set ::eco_route_boxes [dict create]
proc eco_detailed_route {args} {
  set retries 4
  if {[info exists ::env(ECO_ROUTE_RETRIES)]} { set retries $::env(ECO_ROUTE_RETRIES) }
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} result options]
    set text [utl::teeStringEnd]
    if {!$failed} { return $result }
    if {![string match *DRT-1231* $result] || $attempt >= $retries} {
      return -options $options $result
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      utl::error FLW 1520 "ECO route: detailed_route stopped with DRT-1231, but no pin was read from its messages"
    }
    foreach {match name} $pins {
      # The message may escape brackets in an instance name; the database
      # is searched with and without the escapes
      set cut [string last / $name]
      set iname [string range $name 0 [expr {$cut - 1}]]
      set inst [$block findInst $iname]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list "\\\[" "\[" "\\\]" "\]"] $iname]]
      }
      if {$inst eq "NULL"} { utl::error FLW 1521 "ECO route: instance of $name not found" }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      if {$iterm eq "NULL"} { utl::error FLW 1522 "ECO route: pin $name not found" }
      set net [$iterm getNet]
      if {$net eq "NULL"} { utl::error FLW 1523 "ECO route: pin $name has no net" }
      # A net met again keeps the guides taken from its first wire
      set boxes {}
      if {[dict exists $::eco_route_boxes [$net getName]]} {
        set boxes [dict get $::eco_route_boxes [$net getName]]
      }
      if {[$net getWire] ne "NULL"} {
        set boxes [concat $boxes [wire_guides [$net getWire]]]
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::eco_route_boxes [$net getName] $boxes
      set count [make_guides $net $boxes]
      utl::warn FLW 1524 "ECO route: DRT-1231 on $name; its net [$net getName] loses its wire and is routed again in $count guides from it (attempt [expr {$attempt + 2}])"
    }
  }
}
