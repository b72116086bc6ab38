# router markers left by the ECO's routes
# An ECO route can end with a marker that its last rounds never clear: a
# wire end in the west strip, within spacing of u_slice0's west edge (an M6
# stub of eco_slew_net_34 at y 213.8 and 220.5 um in the base, an M4 stub of
# net15514 at y 227.4 um in the narrow revision, release_03). The router's
# later rounds rip up and reroute only a small window round a marker, with
# the net's entry and exit fixed at its border, and left these two for over
# 60 rounds. Each signal net that such a marker names therefore loses all its
# wires and is routed again from its global route, up to eco_marker_rounds
# times. Markers that name no signal net are left as they are.
if {![info exists eco_marker_rounds]} {
  set eco_marker_rounds 2
}

# Signal nets named by the router's markers in a report written by
# detailed_route -output_drc. Congestion entries, which a global route can
# write, are not router markers and are skipped; an entry that cannot be
# read is an error.
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  set text [read $file]
  close $file
  set type ""
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {$type eq ""} {
        utl::error FLW 111 "eco: marker sources without a type in $report: $line"
      }
      if {[string match -nocase "*congestion*" $type]} {
        continue
      }
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 112 "eco: marker net $name of $report is not in the database"
        }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
          continue
        }
        if {$name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  return $nets
}

# Count of router markers (congestion entries left out) in a report.
proc eco_marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type] && ![string match -nocase "*congestion*" $type]} {
      incr count
    }
  }
  close $file
  return $count
}

# Routes again, with router_command, the nets that the markers of report
# name, each without any of its old wires, until no marker names a signal net
# or eco_marker_rounds are spent. Returns the markers left.
proc eco_reroute_markers {report router_command} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::eco_marker_rounds} {incr round} {
    set names [eco_marker_nets $report]
    if {$names eq {}} {
      break
    }
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 113 "eco: [eco_marker_count $report] router markers; round $round routes [llength $names] nets again without their wires: [join $names { }]"
    file delete $report
    uplevel #0 $router_command
  }
  set left [eco_marker_count $report]
  utl::info FLW 114 "eco: $left router markers left after the marker rounds"
  return $left
}
