# Expands a level's pin table into one entry a port: name, edge, layer and
# the position along the edge in um, snapped to the layer's track.
proc pin_assignments {block pin_table} {
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }

  set assignments {}
  set placed {}
  foreach row $pin_table {
    lassign $row selection edge from to layer

    # a selection lists exact port names and patterns on bus names
    set names {}
    foreach item $selection {
      if {[string first "\[" $item] >= 0} {
        lappend names $item
        continue
      }
      set matches {}
      foreach name $ports {
        regsub {\[[0-9]+\]$} $name {} bus
        if {[string match $item $bus] && $name ni $placed && $name ni $names} {
          lappend matches $name
        }
      }
      lappend names {*}[lsort -dictionary $matches]
    }
    set count [llength $names]
    if {$count == 0} {
      utl::error FLW 2 "pin row $selection matches no port"
    }
    if {$layer eq ""} {
      set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    }

    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
      if {$name ni $ports} {
        utl::error FLW 4 "pin table names $name, which is no port"
      }
      set along [expr {round(($from + $index * $step) * $dbu)}]
      set along [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
      lappend assignments [list $name $edge [expr {double($along) / $dbu}] $layer $from $to]
      lappend placed $name
      incr index
    }
  }

  foreach name $ports {
    if {$name ni $placed} {
      utl::error FLW 3 "port $name has no row in the pin table"
    }
  }
  return $assignments
}
