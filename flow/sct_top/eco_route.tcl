# Detailed route of an ECO round: again after DRT-1231, and a new session
# for route markers
#
# On a routed top, an ECO round's detailed route can stop with DRT-1231
# (a pin without an access point) on a pin whose net the round did not
# touch; the router writes nothing to the database before it ends, so the
# round's nets are still unrouted then. Route markers that a route holds
# from its second pass to its last in one session have cleared in a
# session of their own on the database with those markers (records of the
# top's routes).
#
# eco_detailed_route runs detailed_route with the given arguments (which
# must name -output_drc) and:
# - when it stops with DRT-1231, takes the pin named in the router's
#   message, removes its net's wire, gives the net guides from that wire
#   (the calling script's wire_guides and make_guides), and runs it again,
#   up to ECO_ROUTE_RETRIES more runs (default 4);
# - when it ends with markers in its -output_drc report, warns and writes
#   the report's path to $ECO_OUTPUT.markers, so that the round writes its
#   database and the make routes it again in a new session
#   (eco_reroute.tcl), which sets ::eco_route_markers_fatal: there,
#   markers stop the stage, so that no round's database goes on with
#   route markers.
# Any other error, or a pin it cannot find, stops the round.
set ::eco_route_boxes [dict create]

# Guides from a net's wire (kept from the first time the net is met), and
# the wire removed
proc eco_route_again {net why attempt} {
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
  utl::warn FLW 1524 "ECO route: $why; net [$net getName] loses its wire and is routed again in $count guides from it (run [expr {$attempt + 2}])"
}

# Markers in a detailed_route -output_drc report, and the signal nets they name
proc eco_route_markers {path} {
  if {![file exists $path]} { utl::error FLW 1525 "ECO route: no marker report $path" }
  set f [open $path]
  set text [read $f]
  close $f
  set count [regexp -all {violation type:} $text]
  set nets {}
  foreach {match names} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {m name} [regexp -all -inline {net:(\S+)} $names] {
      if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
    }
  }
  return [list $count $nets]
}

proc eco_detailed_route {args} {
  set retries 4
  if {[info exists ::env(ECO_ROUTE_RETRIES)]} { set retries $::env(ECO_ROUTE_RETRIES) }
  set at [lsearch -exact $args -output_drc]
  if {$at < 0} { utl::error FLW 1526 "ECO route: eco_detailed_route needs -output_drc" }
  set report [lindex $args [expr {$at + 1}]]
  set block [ord::get_db_block]
  file delete -force $::env(ECO_OUTPUT).markers
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} result options]
    set text [utl::teeStringEnd]
    if {$failed} {
      if {![string match *DRT-1231* $result] || $attempt >= $retries} {
        return -options $options $result
      }
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
      if {![llength $pins]} {
        utl::error FLW 1520 "ECO route: detailed_route stopped with DRT-1231, but no pin was read from its messages"
      }
      foreach {match name} $pins {
        # The message may escape brackets in an instance name; the
        # database is searched with and without the escapes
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
        eco_route_again $net "DRT-1231 on $name" $attempt
      }
      continue
    }
    lassign [eco_route_markers $report] count names
    if {$count == 0} {
      utl::info FLW 1527 "ECO route: no route markers (run [expr {$attempt + 1}])"
      return $result
    }
    if {[info exists ::eco_route_markers_fatal] && $::eco_route_markers_fatal} {
      utl::error FLW 1528 "ECO route: $count route markers left after the route of a new session (see $report)"
    }
    set f [open $::env(ECO_OUTPUT).markers w]
    puts $f $report
    close $f
    utl::warn FLW 1531 "ECO route: $count route markers after run [expr {$attempt + 1}] (see $report); the database is to be routed again in a new session"
    return $result
  }
}
