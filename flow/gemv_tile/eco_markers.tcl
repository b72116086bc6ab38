# router markers left by the ECO's routes
# A router run can end with a marker that its window rounds do not clear: a
# via on the vertical track nearest a partition's edge, whose landing on the
# horizontal layer reaches within the wide-metal spacing (72 nm) of the
# partition's obstruction. The wire on that track is legal, so the router
# keeps the track. After each ECO router run whose markers name a signal net,
# up to eco_marker_rounds rounds follow: the tracks of the marker's
# neighbouring layers that lie within 0.1 um of the partition's nearest edge
# are blocked along the whole edge, each by an obstruction of one wire's
# footprint, so that the next track stays at minimum spacing; the nets that
# the markers name, and those that the router's checker finds against the new
# obstructions, lose all their wires and are routed again from their global
# routes; the obstructions are removed after the last round. A router run
# after the first in one session can report wires that the written database
# does not hold (FLW 109), so the rounds can act on a marker that is not in
# the database; sign-off's routing check reads the written database. Markers
# that name no signal net are left as they are.
if {![info exists eco_marker_rounds]} {
  set eco_marker_rounds 2
}

# The net of a name as a marker report gives it. Reports escape the brackets
# of hierarchical names as the database holds them, and leave those of port
# nets plain; a name found neither way is an error.
proc eco_report_net {name report} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {"\\\[" "[" "\\\]" "]"} $name] \
      [string map {"[" "\\\[" "]" "\\\]"} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 112 "eco: marker net $name of $report is not in the database"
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
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set net [eco_report_net $name $report]
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
          continue
        }
        if {[$net getName] ni $nets} {
          lappend nets [$net getName]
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

# Entries of a marker report: type, layer, bounding box (database units),
# and the instances and nets that the sources name. Congestion entries are
# left out.
proc eco_marker_entries {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set entries {}
  if {![file exists $report]} {
    return $entries
  }
  set file [open $report]
  set text [read $file]
  close $file
  set entry {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      if {$entry ne {}} {
        lappend entries $entry
      }
      set entry [dict create type $type insts {} nets {} box {} layer {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^inst:(.+)$} $source -> name]} {
          dict lappend entry insts $name
        } elseif {[regexp {^net:(.+)$} $source -> name]} {
          dict lappend entry nets $name
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      dict set entry box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      dict set entry layer $layer
    } elseif {[regexp {^\s*(comment|bbox)} $line] || [string trim $line] eq ""} {
      continue
    } else {
      utl::error FLW 115 "eco: unread line in $report: $line"
    }
  }
  if {$entry ne {}} {
    lappend entries $entry
  }
  set markers {}
  foreach entry $entries {
    if {[string match -nocase "*congestion*" [dict get $entry type]]} {
      continue
    }
    if {[llength [dict get $entry box]] != 4} {
      utl::error FLW 116 "eco: a marker of $report has no bounding box"
    }
    lappend markers $entry
  }
  return $markers
}

# Obstructions on the tracks along the partition edge nearest to a marker.
proc eco_edge_obstructions {inst marker blocked_name} {
  upvar 1 $blocked_name blocked
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  lassign [dict get $marker box] mx0 my0 mx1 my1
  set box [$inst getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - $mx1}] east [expr {$mx0 - [$box xMax]}] \
    south [expr {[$box yMin] - $my1}] north [expr {$my0 - [$box yMax]}]]
  set side ""
  dict for {name gap} $gaps {
    if {$gap >= 0 && $gap <= $reach && ($side eq "" || $gap < [dict get $gaps $side])} {
      set side $name
    }
  }
  if {$side eq ""} {
    return {}
  }
  if {[list [$inst getName] $side [dict get $marker layer]] in $blocked} {
    return {}
  }
  lappend blocked [list [$inst getName] $side [dict get $marker layer]]
  set marker_layer [$tech findLayer [dict get $marker layer]]
  if {$marker_layer eq "NULL" || [$marker_layer getType] ne "ROUTING"} {
    return {}
  }
  set level [$marker_layer getRoutingLevel]
  set direction [expr {$side in {west east} ? "VERTICAL" : "HORIZONTAL"}]
  set obstructions {}
  foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
    set layer [$tech findRoutingLayer $neighbour]
    if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set half [expr {[$layer getWidth] / 2}]
    if {$direction eq "VERTICAL"} {
      set tracks [$grid getGridX]
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set tracks [$grid getGridY]
      set low [$box xMin]
      set high [$box xMax]
    }
    foreach track $tracks {
      switch $side {
        west  { set gap [expr {[$box xMin] - ($track + $half)}] }
        east  { set gap [expr {($track - $half) - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - ($track + $half)}] }
        north { set gap [expr {($track - $half) - [$box yMax]}] }
      }
      if {$gap <= 0 || $gap >= $reach} {
        continue
      }
      if {$direction eq "VERTICAL"} {
        set obstruction [odb::dbObstruction_create $block $layer \
          [expr {$track - $half}] $low [expr {$track + $half}] $high]
      } else {
        set obstruction [odb::dbObstruction_create $block $layer \
          $low [expr {$track - $half}] $high [expr {$track + $half}]]
      }
      lappend obstructions $obstruction
      utl::info FLW 117 [format "eco: track of %s at %.3f um blocked along %s's %s edge, %.3f to %.3f um" \
        [$layer getName] [expr {double($track) / $dbu}] [$inst getName] $side \
        [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
  }
  return $obstructions
}

# Signal nets whose wires the router's checker finds against the
# obstructions.
proc eco_obstruction_nets {obstructions report} {
  set block [ord::get_db_block]
  set names {}
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    file delete $report
    drt::check_drc -box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -output_file $report
    foreach entry [eco_marker_entries $report] {
      foreach name [dict get $entry nets] {
        set net [eco_report_net $name $report]
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# Routes again, with router_command, the nets that the markers of report
# name, each without any of its old wires and with the tracks along the
# partition edge nearest each marker blocked, until no marker names a signal
# net or eco_marker_rounds are spent. The obstructions stand through every
# round and are removed after the last. Returns the markers left.
proc eco_reroute_markers {report router_command} {
  set block [ord::get_db_block]
  set obstructions {}
  set blocked {}
  try {
    for {set round 1} {$round <= $::eco_marker_rounds} {incr round} {
      set names [eco_marker_nets $report]
      if {$names eq {}} {
        break
      }
      set added {}
      foreach marker [eco_marker_entries $report] {
        if {[dict get $marker nets] eq {}} {
          continue
        }
        foreach name [dict get $marker insts] {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\[" "[" "\\]" "]"} $name]]
          }
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend added {*}[eco_edge_obstructions $inst $marker blocked]
          }
        }
      }
      lappend obstructions {*}$added
      set count [eco_marker_count $report]
      if {$added ne {}} {
        foreach name [eco_obstruction_nets $added $report.blocked] {
          if {$name ni $names} {
            lappend names $name
          }
        }
      }
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 118 "eco: no net $name to route again"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::info FLW 113 "eco: $count router markers; round $round blocks [llength $added] more tracks ([llength $obstructions] in all) and routes [llength $names] nets again without their wires: [join $names { }]"
      file delete $report
      uplevel #0 $router_command
    }
  } finally {
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set left [eco_marker_count $report]
  utl::info FLW 114 "eco: $left router markers left after the marker rounds"
  return $left
}
